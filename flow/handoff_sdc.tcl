set project $::env(PROJECT_DIR)
# Each mode reads its files in this order, as sign-off's configuration lists them.
set source_sdc [dict create \
  func [list $project/constraints/aludra_dcs.sdc] \
  shift [list $project/constraints/aludra_dcs.sdc $project/constraints/aludra_dcs_shift.sdc]]
set odb $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)

proc project_path {path} {
  string map [list $::project/ ""] $path
}

# ROUTED BLOCK AT BOTH CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $odb
read_spef -corner slow $spef
read_spef -corner fast $spef
source /opt/signoff/sdc.tcl

# RECORDER
# The project SDC runs in a child interpreter whose SDC commands only record their words.
# Object queries return handles, so that lists of them can be written back as queries.
set handles {}
set records {}

proc handle {text} {
  set name @[dict size $::handles]
  dict set ::handles $name $text
  return $name
}

proc query {command args} {
  handle "\[[list $command {*}$args]\]"
}

proc record {file line command args} {
  lappend ::records [list $file $line $command $args]
}

proc recorder {mode} {
  set child [interp create]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                   all_inputs all_outputs all_clocks all_registers} {
    interp alias $child $command {} query $command
  }
  interp alias $child record {} record
  interp alias $child current_design {} current_design
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                   set_clock_latency set_clock_transition set_case_analysis set_false_path
                   set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing
                   set_driving_cell set_input_transition set_load set_timing_derate set_input_delay
                   set_output_delay set_max_transition set_max_fanout set_max_capacitance
                   unset_case_analysis} {
    $child eval [list proc $command {args} \
      "record \[dict get \[info frame -1\] file\] \[dict get \[info frame -1\] line\] $command {*}\$args"]
  }

  # Stand-ins for the helper
  $child eval {
    rename source tcl_source
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "handoff_sdc.tcl: the project SDC sources $file"
      }
    }
    proc at_mean_arrival {clock} {
      list -clock [lindex [get_clocks $clock] 0] -mean_arrival $clock
    }
    proc mean_clock_arrival {args} {
      error "handoff_sdc.tcl: mean_clock_arrival has no value shared by both corners"
    }
  }
  $child eval [list set ::clock_tree_built 1]
  set ::env(SIGNOFF_MODE) $mode
  set ::records {}
  foreach file [dict get $::source_sdc $mode] {
    $child eval [list tcl_source $file]
  }
  unset ::env(SIGNOFF_MODE)
  interp delete $child
  return $::records
}

# WRITER
proc word {value} {
  if {[dict exists $::handles $value]} {
    return [dict get $::handles $value]
  }
  if {[llength $value] > 1 && [llength [lmap item $value {
        if {![dict exists $::handles $item]} continue
        set item
      }]] == [llength $value]} {
    return "\[concat [join [lmap item $value { dict get $::handles $item }]]\]"
  }
  list $value
}

# Driving cells on the data inputs only
proc without_clock {words} {
  lmap item $words {
    expr {[dict exists $::handles $item] && [dict get $::handles $item] eq {[all_inputs]} ?
          [handle {[all_inputs -no_clocks]}] : $item}
  }
}

# The input delay of a port as the chip sees it: the budget plus the mean arrival, or the output
# delay less it. Setup is timed at SS, so -max takes the SS arrival, and hold at FF, so -min the FF one.
proc port_delay {command words} {
  set clock ""
  set flags {}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set item [lindex $words $i]
    if {$item eq "-mean_arrival"} {
      set clock [lindex $words [incr i]]
    } elseif {$item in {-clock -reference_pin}} {
      lappend flags $item [lindex $words [incr i]]
    } elseif {[string match -* $item] && ![string is double -strict $item]} {
      lappend flags $item
    } else {
      lappend values $item
    }
  }
  lassign $values delay ports
  if {$clock eq ""} {
    return [list [list $command {*}$flags $delay $ports]]
  }
  set sides [lmap side {-max -min} { if {$side ni $flags} continue; set side }]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set flags [lmap item $flags { if {$item in {-max -min}} continue; set item }]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    set mean [dict get $::means $clock [expr {$side eq "-max" ? "slow" : "fast"}]]
    set value [format %.1f [expr {$delay + $sign * $mean}]]
    lappend lines [list $command {*}$flags $side $value $ports]
  }
  return $lines
}

proc source_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# Comments and headings above a command
proc comment_above {lines line} {
  set block {}
  for {set i [expr {$line - 2}]} {$i >= 0} {incr i -1} {
    set text [string trim [lindex $lines $i]]
    if {[string match #* $text]} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block] || ![regexp {^(if |\}|set |foreach )} $text]} {
      break
    }
  }
  return $block
}

proc heading_above {lines line} {
  for {set i [expr {$line - 2}]} {$i >= 0} {incr i -1} {
    set text [string trim [lindex $lines $i]]
    if {[regexp {^# [A-Z][A-Z ,]+$} $text]} {
      return $text
    }
  }
  return ""
}

# A later unset_case_analysis cancels the case analysis on the same pins. Its comment takes the
# place of the cancelled line.
proc cancel_cases {records} {
  set unset {}
  foreach record $records {
    lassign $record source_file line command words
    if {$command eq "unset_case_analysis"} {
      dict set unset [dict get $::handles [lindex $words end]] [list $source_file $line comment {}]
    }
  }
  lmap record $records {
    lassign $record source_file line command words
    if {$command eq "unset_case_analysis"} continue
    if {$command eq "set_case_analysis" && [dict exists $unset [dict get $::handles [lindex $words end]]]} {
      set record [dict get $unset [dict get $::handles [lindex $words end]]]
    }
    set record
  }
}

proc write_mode {mode records path header budgets} {
  set out [open $path w]
  puts $out $header
  set heading ""
  set said {}
  set explained 0
  foreach record [cancel_cases $records] {
    lassign $record source_file line command words
    set lines [source_lines $source_file]
    if {$command eq "set_driving_cell"} {
      set words [without_clock $words]
    }
    set section [heading_above $lines $line]
    if {$command in {set_input_delay set_output_delay} && !$explained} {
      puts $out ""
      puts $out "# PORT BUDGETS"
      puts $out [join $budgets \n]
      set explained 1
    }
    if {$section ne $heading} {
      puts $out ""
      puts $out $section
      set heading $section
    }
    set comment [comment_above $lines $line]
    if {[lindex $comment 0] eq $section} {
      set comment [lrange $comment 1 end]
    }
    if {[llength $comment] && [join $comment] ni $said} {
      lappend said [join $comment]
      puts $out [join $comment \n]
    }
    if {$command eq "set_driving_cell"} {
      puts $out "# The clock takes no driving cell, so that every time counts from the edge at the clk pin."
    }
    set commands [list [list $command {*}$words]]
    if {$command in {set_input_delay set_output_delay}} {
      set commands [port_delay $command $words]
    }
    if {$command eq "comment"} {
      set commands {}
    }
    foreach item $commands {
      puts $out [join [lmap value $item { word $value }]]
    }
  }
  close $out
}

# MEAN ARRIVAL WITHOUT PORT DELAYS
set func [recorder func]
set staging $::env(VIEWS_DIR)/handoff_staging.sdc
set file [open $staging w]
foreach record [cancel_cases $func] {
  lassign $record source_file line command words
  if {$command eq "comment"} continue
  if {$command in {set_input_delay set_output_delay}} continue
  if {$command eq "set_driving_cell"} {
    set words [without_clock $words]
  }
  puts $file [join [lmap value [list $command {*}$words] { word $value }]]
}
close $file
set ::clock_tree_built 1
read_sdc $staging

# Arrivals by corner
# The kit's ICG model passes no rising edge in OpenSTA while SE is held at 1, which would leave
# the gated registers without arrivals in shift mode. The tree is the same in both modes, so the
# arrivals of functional mode serve both.
set means {}
lassign [::clock_arrival::measure clk] name pins corner_means
foreach corner {slow fast} {
  set arrivals [lmap {pin corners} $pins { sta::time_sta_ui [dict get $corners $corner] }]
  set mean [sta::time_sta_ui [dict get $corner_means $corner]]
  dict set means clk $corner $mean
  puts [format "clock arrival at the registers from clk, %s: mean %.1f ps, least %.1f, most %.1f, %d registers" \
    $corner $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# HAND-OFF SDC BY MODE
set design $::env(DESIGN_NAME)
foreach mode {func shift} {
  set path $::env(VIEWS_DIR)/$design.$mode.sdc
  set sources [join [lmap file [dict get $source_sdc $mode] { project_path $file }] " and "]
  set header "# Generated by flow/handoff_sdc.tcl (make views) from $sources, mode $mode, on the routed block (6_final.odb of the variant that make views reads)"
  set budgets [list \
    "# Port delays count from the clock edge at the clk pin. Each is the budget of the specification," \
    "# which counts from the mean clock arrival at the registers, plus that arrival for an input and" \
    [format "# less it for an output: %.1f ps at SS for -max and %.1f ps at FF for -min. Setup is timed" \
      [dict get $means clk slow] [dict get $means clk fast]] \
    "# at SS and hold at FF with these figures."]
  write_mode $mode [expr {$mode eq "func" ? $func : [recorder $mode]}] $path $header $budgets
  puts "wrote $path"
}
file delete $staging

# READ BACK
read_sdc $::env(VIEWS_DIR)/$design.shift.sdc
read_sdc $::env(VIEWS_DIR)/$design.func.sdc

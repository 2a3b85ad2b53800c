source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_ODB) $::env(CLOCK_SDC)

set port_limit 30.0                ;# ps from the mean, at every corner
set slew_limit 60.0                ;# ps at register and gate clock pins, judged at the typical corner
set corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
read_sdc $::env(DCS_SDC)
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_clock_latency -include_internal_latency -digits 1

# REGISTER LATENCIES
# The latency of a register is midway between its early and late arrival of the rising edge.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set latencies {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set value [latency $pin]
  if {$value eq ""} {
    error "check_clock_tree: no clock arrival at [get_full_name $pin]"
  }
  if {[string match ICG* $master]} {
    continue
  }
  if {[string match fakeram* $master]} {
    dict set macros [get_full_name $cell] $value
    continue
  }
  dict set latencies [get_full_name $cell] $value
}
if {![dict size $latencies]} {
  error "check_clock_tree: no register has a clock arrival"
}
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
puts [format "%s corner, parasitics %s" $corner $parasitics]
puts [format "registers %d, insertion delay mean %.1f ps, least %.1f, most %.1f, skew %.1f ps" \
  [llength $values] $mean $low $high [expr {$high - $low}]]
dict for {name value} $macros {
  puts [format "macro %s at %.1f ps, %+.1f from the mean" $name $value [expr {$value - $mean}]]
}

# PORT REGISTERS
# Scan ports are held by case analysis in functional mode and are left out.
set inputs [get_ports {rf_* lf_* ofs_* cor_tready rst_n}]
set outputs [get_ports {rf_tready lf_tready ofs_tready cor_tvalid cor_tdata* cor_tlast}]
set port_cells {}
foreach end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_cells [get_full_name [get_cells -of_objects [[$end path] pin]]]
}
foreach end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 20 \
               -unique_paths_to_endpoint] {
  set start [[[$end path] start_path] pin]
  if {![$start is_top_level_port]} {
    lappend port_cells [get_full_name [get_cells -of_objects $start]]
  }
}
set worst 0.0
set worst_name ""
set count 0
foreach cell [lsort -unique $port_cells] {
  if {![dict exists $latencies $cell]} {
    continue
  }
  incr count
  set offset [expr {[dict get $latencies $cell] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $cell
  }
}
if {!$count} {
  error "check_clock_tree: no register found on a port path"
}
set verdict [expr {abs($worst) <= $port_limit ? "pass" : "FAIL"}]
puts [format "%s  port registers: %d, worst %+.1f ps from the mean at %s, limit %.0f ps" \
  $verdict $count $worst $worst_name $port_limit]

# CLOCK PIN SLEW
set slowest 0.0
set slowest_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $rf max]])}]
    }
  }
  if {$slew > $slew_limit} {
    incr over
  }
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
if {$corner eq "typical"} {
  set slew_verdict [expr {$slowest <= $slew_limit ? "pass" : "FAIL"}]
} else {
  set slew_verdict "info"
}
puts [format "%s  clock pin slew: worst %.1f ps at %s, %d pins over %.0f ps" \
  $slew_verdict $slowest $slowest_pin $over $slew_limit]
if {$verdict ne "pass" || $slew_verdict eq "FAIL"} {
  exit 1
}

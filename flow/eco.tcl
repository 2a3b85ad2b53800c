source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# TIMING WITH SIGN-OFF PARASITICS
# Sign-off's own SPEF is read where it exists, one file for each corner, else the routed
# database is estimated from placement.
set ::clock_tree_built 1
read_sdc $::env(DCS_SDC)
set spef_found 0
foreach corner $::env(CORNERS) {
  set spef [file join $::env(ECO_PARASITICS) $corner.spef]
  # Sign-off names its corners after the kit's libraries.
  if {![file exists $spef]} {
    set spef [file join $::env(ECO_PARASITICS) [dict get {slow SS fast FF} $corner].spef]
  }
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    incr spef_found
  }
}
if {$spef_found == 0} {
  utl::warn FLW 910 "eco: no sign-off parasitics in $::env(ECO_PARASITICS), estimated from placement"
  estimate_parasitics -placement
} elseif {$spef_found != [llength $::env(CORNERS)]} {
  utl::error FLW 911 "eco: sign-off parasitics for only $spef_found of the corners $::env(CORNERS)"
}
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Slew and capacitance first: sign-off found long transitions on the clock gates' enables.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
# A round adds at most 2% of the cells in hold buffers, so that the channels take them without
# moving the routed neighbours.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  utl::warn FLW 913 "eco: hold repair stopped: $message"
}

# The threshold flavours of a cell share one layout, so a swap between them changes no pin.
proc dcs_footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} footprint
  return $footprint
}

# Unchanged cells and threshold swaps are locked around legalization, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
      [dcs_footprint [lindex [dict get $before $name] 0]] eq [dcs_footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed footprint, moved or are new loses its wires, so that the router
# connects it afresh. Threshold swaps keep their wires.
set touched {}
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$location eq [$inst getLocation] && [dcs_footprint $master] eq [dcs_footprint [[$inst getMaster] getName]]} {
      if {$master ne [[$inst getMaster] getName]} {
        incr swaps
      }
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets named in the router's remaining markers are routed again as well.
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  close $report
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 912 "eco: [dict size $touched] nets rerouted, $swaps threshold swaps keep their wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ROUTING AND FILL
# The router can stop on a pin that has lost its access point (DRT-1231), also on nets that
# the round did not touch. The wires of those pins' nets are then destroyed as well and the
# route starts again, up to three times.
set_propagated_clock [all_clocks]
for {set attempt 1} {1} {incr attempt} {
  set route_log [file join $::env(REPORTS_DIR) eco_route_$attempt.log]
  set failed [catch {tee -file $route_log {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)}} message]
  if {!$failed} {
    break
  }
  set report [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $report]]
  close $report
  if {$attempt == 3 || ![llength $pins]} {
    utl::error FLW 914 "eco: detailed route failed in attempt $attempt: $message"
  }
  global_route -start_incremental
  foreach {match pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 916 "eco: no instance for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::info FLW 915 "eco: attempt $attempt stopped on $pin_name, net [$net getName] rerouted"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$attempt.rpt
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The ECO variant starts from fill, so that the flow's own final report and GDS steps finish it.
file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc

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

# Unchanged cells are locked around legalization, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
# A net whose pins changed master, moved or are new loses its wires, so that the router
# connects it afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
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
utl::info FLW 912 "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ROUTING AND FILL
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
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

source $::env(SCRIPTS_DIR)/load.tcl

# Each lane's stage L5 gives a result of eight bits, which the collect registers and the result
# buffer capture. Release 1.1 turns a result of -128 into -127, so bit 0 of the result becomes
#   bit0 | (bit7 & !bit6 & !bit5 & !bit4 & !bit3 & !bit2 & !bit1)
# The new logic drives the existing bit 0 net, so that every register behind it keeps its
# connection, and the old driver feeds the new gate.
if {$::env(ECO_STEP) eq "edit"} {
  set ::env(RESULTS_DIR) $::env(ECO_INPUT_DIR)
  load_design 6_final.odb 6_final.sdc
  set block [ord::get_db_block]
  set db [ord::get_db]

  # TIMING BEFORE
  set ::clock_tree_built 1
  read_sdc $::env(DCS_SDC)
  foreach corner $::env(CORNERS) {
    set spef [file join $::env(ECO_PARASITICS) [dict get {slow SS fast FF} $corner].spef]
    if {![file exists $spef]} {
      utl::error FLW 940 "eco1: no sign-off parasitics $spef"
    }
    read_spef -corner $corner $spef
  }

  # RESULT NETS BY LANE
  set lanes {}
  foreach net [$block getNets] {
    if {[regexp {^(.+)\.group_result\\\[([0-7])\\\]$} [$net getName] -> lane bit]} {
      dict set lanes $lane $bit $net
    }
  }
  if {[dict size $lanes] != 2} {
    utl::error FLW 941 "eco1: found the result nets of [dict size $lanes] lanes, not 2"
  }
  dict for {lane bits} $lanes {
    if {[dict size $bits] != 8} {
      utl::error FLW 942 "eco1: $lane has [dict size $bits] result nets, not 8"
    }
  }

  proc dcs_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    utl::error FLW 943 "eco1: net [$net getName] has no driver"
  }

  proc dcs_sta_net {net} {
    get_nets [string map {\\ {}} [$net getName]]
  }

  dict for {lane bits} $lanes {
    foreach bit {0 1 2 3 4 5 6 7} {
      report_checks -through [dcs_sta_net [dict get $bits $bit]] -path_delay max -format end -corner slow
      report_checks -through [dcs_sta_net [dict get $bits $bit]] -path_delay min -format end -corner fast
    }
  }

  # FREE SITES
  # Fill cells mark the free sites. Each row's runs of abutting fill cells are the places for
  # the new cells, and a fill cell under a new cell is removed. filler_placement refills the rest
  # after routing.
  set fill_masters $::env(FILL_CELLS)
  set fills {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      lassign [$inst getLocation] x y
      dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_orient {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
  }

  # Free intervals of one row, merged where fill cells abut
  proc dcs_free_intervals {cells} {
    set intervals {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell left right
      if {[llength $intervals] && [lindex $intervals end 1] == $left} {
        lset intervals end 1 $right
      } else {
        lappend intervals [list $left $right]
      }
    }
    return $intervals
  }
  set free {}
  dict for {y cells} $fills {
    dict set free $y [dcs_free_intervals $cells]
  }

  # The place nearest a point for a cell of the given width, on the site grid
  proc dcs_nearest_place {free width site_width target_x target_y} {
    set best {}
    set best_distance inf
    dict for {y intervals} $free {
      foreach interval $intervals {
        lassign $interval left right
        if {$right - $left < $width} continue
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($left, min($right - $width, $x))}]
        set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
    }
    return $best
  }

  set removed_fills {}
  set added {}
  proc dcs_place {inst target_x target_y} {
    upvar #0 free free fills fills removed_fills removed_fills site_width site_width row_orient row_orient
    set width [[$inst getMaster] getWidth]
    set place [dcs_nearest_place $free $width $site_width $target_x $target_y]
    if {![llength $place]} {
      utl::error FLW 944 "eco1: no free sites for [$inst getName]"
    }
    lassign $place x y
    set kept {}
    foreach cell [dict get $fills $y] {
      lassign $cell left right fill
      if {$right > $x && $left < $x + $width} {
        lappend removed_fills [$fill getName]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $cell
      }
    }
    dict set fills $y $kept
    set intervals {}
    foreach interval [dict get $free $y] {
      lassign $interval left right
      if {$right <= $x || $left >= $x + $width} {
        lappend intervals $interval
        continue
      }
      if {$left < $x} {
        lappend intervals [list $left $x]
      }
      if {$right > $x + $width} {
        lappend intervals [list [expr {$x + $width}] $right]
      }
    }
    dict set free $y $intervals
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # NEW LOGIC
  global_route -start_incremental
  set touched {}
  dict for {lane bits} $lanes {
    set tag [string map {u_ {} . _} $lane]
    set result [dict get $bits 0]
    set old_driver [dcs_driver $result]

    # Near the drivers of the eight result bits
    set xs {}
    set ys {}
    foreach bit {0 1 2 3 4 5 6 7} {
      lassign [[dcs_driver [dict get $bits $bit]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set target_x [expr {[tcl::mathop::+ {*}$xs] / 8}]
    set target_y [expr {[tcl::mathop::+ {*}$ys] / 8}]

    set unclamped [odb::dbNet_create $block eco1_${tag}_result0_unclamped]
    $old_driver disconnect
    $old_driver connect $unclamped
    set low_zero [odb::dbNet_create $block eco1_${tag}_low_zero]
    set high_zero [odb::dbNet_create $block eco1_${tag}_high_zero]

    # bits 1 to 3 all zero
    set low [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_L] eco1_${tag}_low_zero]
    [$low findITerm A] connect [dict get $bits 1]
    [$low findITerm B] connect [dict get $bits 2]
    [$low findITerm C] connect [dict get $bits 3]
    [$low findITerm Y] connect $low_zero

    # bits 4 to 6 all zero
    set high [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_L] eco1_${tag}_high_zero]
    [$high findITerm A] connect [dict get $bits 4]
    [$high findITerm B] connect [dict get $bits 5]
    [$high findITerm C] connect [dict get $bits 6]
    [$high findITerm Y] connect $high_zero

    # -128 becomes -127
    set clamp [odb::dbInst_create $block [$db findMaster AO31x2_ASAP7_75t_L] eco1_${tag}_result0]
    [$clamp findITerm A1] connect $low_zero
    [$clamp findITerm A2] connect $high_zero
    [$clamp findITerm A3] connect [dict get $bits 7]
    [$clamp findITerm B] connect $unclamped
    [$clamp findITerm Y] connect $result

    foreach inst [list $clamp $low $high] {
      dcs_place $inst $target_x $target_y
      lappend added $inst
    }
    dict for {bit net} $bits {
      dict set touched [$net getName] $net
    }
  }
  global_connect

  # TOUCHED NETS
  # Every result net gained a load or a driver, so it loses its wires and is routed afresh.
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
  check_placement -verbose

  # CHANGES
  foreach inst $added {
    lassign [$inst getLocation] x y
    utl::info FLW 945 [format "eco1: added %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
  }
  foreach name $removed_fills {
    utl::info FLW 946 "eco1: removed fill cell $name"
  }
  utl::info FLW 947 "eco1: [llength $added] cells added, [llength $removed_fills] fill cells removed, [dict size $touched] nets rerouted and [expr {3 * [dict size $lanes]}] new nets"

  file mkdir $::env(ECO_RESULTS_DIR)
  write_db $::env(ECO_RESULTS_DIR)/6_eco1_edit.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_eco1_edit.sdc
} else {
  # ROUTING AND FILL
  set ::env(RESULTS_DIR) $::env(ECO_RESULTS_DIR)
  load_design 6_eco1_edit.odb 6_eco1_edit.sdc
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # The variant starts from fill, so that the flow's own final report and GDS steps finish it.
  write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
}

source $::env(SCRIPTS_DIR)/load.tcl

# Each lane's stage L5 gives a result of eight bits, which the collect registers and the result
# buffer capture. Release 1.1 turns a result of -128 into -127, so bit 0 of the result becomes
#   bit0 | (bit7 & !bit6 & !bit5 & !bit4 & !bit3 & !bit2 & !bit1)
# The new logic drives the existing bit 0 net, so that every register behind it keeps its
# connection, and the old driver feeds the new gate. Bits 4 to 6 arrive late, and the two gates
# took 101 ps on them in the low threshold flavour (setup -4.3 ps at SS), so the new cells are
# SLVT. Cells and nets have names of their own, since a netlist cannot give one name to both.
if {$::env(ECO_STEP) eq "edit"} {
  # The ECO round of 1.0 writes no 6_final.sdc, so the fill stage's SDC comes with the database.
  set ::env(RESULTS_DIR) $::env(ECO_INPUT_DIR)
  load_design 6_final.odb 6_1_fill.sdc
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

  # The free place nearest a point for a cell, on the site grid, with no M1 or M2 wire of another
  # net over it. Those nets keep their wires, so the new cell's pins must be reachable from M2.
  proc dcs_nearest_place {free width height site_width target_x target_y blocked reach} {
    set candidates {}
    dict for {y intervals} $free {
      if {abs($y - $target_y) > $reach} continue
      foreach interval $intervals {
        lassign $interval left right
        for {set x $left} {$x + $width <= $right} {incr x $site_width} {
          if {abs($x + $width / 2 - $target_x) > $reach} continue
          lappend candidates [list [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}] $x $y]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y
      set clear 1
      foreach rect $blocked {
        lassign $rect x1 y1 x2 y2
        if {$x1 < $x + $width && $x2 > $x && $y1 < $y + $height && $y2 > $y} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $y]
      }
    }
    return {}
  }

  set removed_fills {}
  set added {}
  proc dcs_place {inst target_x target_y} {
    upvar #0 free free fills fills removed_fills removed_fills site_width site_width row_orient row_orient
    upvar #0 blocked blocked reach reach
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set place [dcs_nearest_place $free $width $height $site_width $target_x $target_y $blocked $reach]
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

  # TARGETS
  # Near the drivers of the eight result bits of each lane
  set targets {}
  dict for {lane bits} $lanes {
    set xs {}
    set ys {}
    foreach bit {0 1 2 3 4 5 6 7} {
      lassign [[dcs_driver [dict get $bits $bit]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    dict set targets $lane [list [expr {[tcl::mathop::+ {*}$xs] / 8}] [expr {[tcl::mathop::+ {*}$ys] / 8}]]
  }

  # M1 AND M2 WIRES NEAR THE TARGETS
  # Segments and vias within reach of a target, grown by one spacing (18 nm)
  set reach 15000
  set margin 18
  set blocked {}
  proc dcs_near {x1 y1 x2 y2} {
    upvar #0 targets targets reach reach
    dict for {lane target} $targets {
      lassign $target tx ty
      if {$x2 > $tx - 2 * $reach && $x1 < $tx + 2 * $reach && $y2 > $ty - 2 * $reach && $y1 < $ty + 2 * $reach} {
        return 1
      }
    }
    return 0
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set width 0
    set point {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set width [[$decoder getLayer] getWidth]
        set point {}
        if {$op == $odb::dbWireDecoder_JUNCTION} {
          set point [lrange [[$net getWire] getCoord [$decoder getJunctionValue]] 0 1]
        }
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set next [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $point] && $layer in {M1 M2}} {
          set grow [expr {$width / 2 + $margin}]
          set x1 [expr {min([lindex $point 0], [lindex $next 0]) - $grow}]
          set y1 [expr {min([lindex $point 1], [lindex $next 1]) - $grow}]
          set x2 [expr {max([lindex $point 0], [lindex $next 0]) + $grow}]
          set y2 [expr {max([lindex $point 1], [lindex $next 1]) + $grow}]
          if {[dcs_near $x1 $y1 $x2 $y2]} {
            lappend blocked [list $x1 $y1 $x2 $y2]
          }
        }
        set point $next
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {[llength $point] && $bottom in {M1 M2}} {
          lassign $point x y
          set grow [expr {18 + $margin}]
          if {[dcs_near [expr {$x - $grow}] [expr {$y - $grow}] [expr {$x + $grow}] [expr {$y + $grow}]]} {
            lappend blocked [list [expr {$x - $grow}] [expr {$y - $grow}] [expr {$x + $grow}] [expr {$y + $grow}]]
          }
        }
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set width [[[$block getTech] findLayer $layer] getWidth]
      }
    }
  }
  utl::info FLW 949 "eco1: [llength $blocked] M1 and M2 shapes of other nets near the new cells"

  # NEW LOGIC
  set touched {}
  dict for {lane bits} $lanes {
    set tag [string map {u_ {} . _} $lane]
    set result [dict get $bits 0]
    set old_driver [dcs_driver $result]
    lassign [dict get $targets $lane] target_x target_y

    set unclamped [odb::dbNet_create $block eco1_${tag}_result0_unclamped]
    $old_driver disconnect
    $old_driver connect $unclamped
    set low_zero [odb::dbNet_create $block eco1_${tag}_low_zero]
    set high_zero [odb::dbNet_create $block eco1_${tag}_high_zero]

    # bits 1 to 3 all zero
    set low [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_SL] eco1_${tag}_low_nor]
    [$low findITerm A] connect [dict get $bits 1]
    [$low findITerm B] connect [dict get $bits 2]
    [$low findITerm C] connect [dict get $bits 3]
    [$low findITerm Y] connect $low_zero

    # bits 4 to 6 all zero
    set high [odb::dbInst_create $block [$db findMaster NOR3x1_ASAP7_75t_SL] eco1_${tag}_high_nor]
    [$high findITerm A] connect [dict get $bits 4]
    [$high findITerm B] connect [dict get $bits 5]
    [$high findITerm C] connect [dict get $bits 6]
    [$high findITerm Y] connect $high_zero

    # -128 becomes -127
    set clamp [odb::dbInst_create $block [$db findMaster AO31x2_ASAP7_75t_SL] eco1_${tag}_clamp]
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
    foreach net [list $unclamped $low_zero $high_zero] {
      dict set touched [$net getName] $net
    }
  }
  global_connect

  # TOUCHED NETS
  # Every result net gained a load or a driver, so it loses its wires and is routed afresh with
  # the new nets.
  set rerouted 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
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
  utl::info FLW 947 "eco1: [llength $added] cells added, [llength $removed_fills] fill cells removed, $rerouted nets rerouted and [expr {[dict size $touched] - $rerouted}] new nets"

  file mkdir $::env(ECO_RESULTS_DIR)
  write_db $::env(ECO_RESULTS_DIR)/6_eco1_edit.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_eco1_edit.sdc
  write_def $::env(ECO_RESULTS_DIR)/6_eco1_edit.def
  set file [open $::env(ECO_RESULTS_DIR)/6_eco1_nets.txt w]
  puts $file [join [dict keys $touched] \n]
  close $file
  exit
}

# ROUTE IN A SESSION FROM THE DEF
# The router reworks the wires of every net in its boxes, and on the routed block of 1.0 it
# stopped with DRT-1231 on a scan enable pin that the ECO does not touch. So the route reads a
# DEF in which every other net is held as a special net with its own shapes
# (eco/eco1/hold_nets.py), and only the ECO's nets are routed. Their wiring is then encoded into
# the edit's database (below), and eco/eco1/check_wires.py holds every other wire to 1.0's.
if {$::env(ECO_STEP) eq "route"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_RESULTS_DIR)/6_eco1_held.def

  # ROUTE
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  write_def $::env(ECO_RESULTS_DIR)/6_eco1_routed.def
} else {
  # WIRING AND FILL
  # The routed nets' wiring is encoded into the edit's database, which keeps the order and every
  # wire of 1.0.
  set ::env(RESULTS_DIR) $::env(ECO_RESULTS_DIR)
  load_design 6_eco1_edit.odb 6_eco1_edit.sdc
  set block [ord::get_db_block]
  set tech [$block getTech]
  set file [open $::env(ECO_RESULTS_DIR)/6_eco1_nets.txt]
  set routed [split [string trim [read $file]] \n]
  close $file
  set file [open $::env(ECO_RESULTS_DIR)/6_eco1_routed.def]
  set text [read $file]
  close $file
  regexp {\nNETS \d+ ;\n(.*)\nEND NETS} $text -> nets_text

  set encoded 0
  foreach entry [regexp -all -inline -- {- \S+ [^;]*;} $nets_text] {
    regexp {^- (\S+)} $entry -> name
    if {$name ni $routed} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      utl::error FLW 950 "eco1: net $name is missing or already has wires"
    }
    if {![regexp {\+ ROUTED (.*);} $entry -> routing]} {
      utl::error FLW 951 "eco1: net $name has no wiring in the routed DEF"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement [split [regsub -all {\s+NEW\s+} [string trim $routing] \n] \n] {
      set statement [string map {( " ( " ) " ) "} $statement]
      set layer [$tech findLayer [lindex $statement 0]]
      $encoder newPath $layer ROUTED
      set x ""
      set y ""
      set words [lrange $statement 1 end]
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word eq "("} {
          set close [lsearch -start $i $words ")"]
          set values [lrange $words [expr {$i + 1}] [expr {$close - 1}]]
          lassign $values new_x new_y extension
          if {$new_x ne "*"} {
            set x $new_x
          }
          if {$new_y ne "*"} {
            set y $new_y
          }
          if {$extension eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $extension
          }
          set i $close
        } elseif {$word eq "RECT"} {
          lassign [lrange $words [expr {$i + 2}] [expr {$i + 5}]] left bottom right top
          $encoder addRect $left $bottom $right $top
          set i [expr {$i + 6}]
        } else {
          set via [$tech findVia $word]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $word]
            if {$via eq "NULL"} {
              utl::error FLW 953 "eco1: via $word of $name not found"
            }
            $encoder addVia $via
          }
        }
      }
    }
    $encoder end
    incr encoded
  }
  if {$encoded != [llength $routed]} {
    utl::error FLW 954 "eco1: $encoded of [llength $routed] nets found in the routed DEF"
  }

  filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  utl::info FLW 955 "eco1: wiring of $encoded nets encoded"

  # ROUTING CHECK
  # The router's own check, over the routed nets' reach, against every shape of the block. A
  # fault that involves a routed net goes to the faults file, near which the next route attempt
  # grows the held shapes (Makefile).
  set xs {}
  set ys {}
  foreach name $routed {
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - 2000}] [expr {[tcl::mathfunc::min {*}$ys] - 2000}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 2000}] [expr {[tcl::mathfunc::max {*}$ys] + 2000}]]
  set report $::env(REPORTS_DIR)/eco1_check_drc.rpt
  drt::check_drc -box $box -output_file $report
  set plain [lmap name $routed {string map {\\ {}} $name}]
  set file [open $report]
  set faults {}
  set sources {}
  foreach line [split [read $file] \n] {
    if {[regexp {srcs: (.*)} $line -> sources]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set mine 0
      foreach source $sources {
        if {[string map {\\ {}} [regsub {^net:} $source {}]] in $plain} {
          set mine 1
        }
      }
      if {$mine} {
        lappend faults [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
        utl::warn FLW 956 "eco1: $layer fault at $x1 $y1 between $sources"
      }
    }
  }
  close $file
  set file [open $::env(ECO_RESULTS_DIR)/6_eco1_new_faults.txt w]
  foreach fault $faults {
    puts $file $fault
  }
  close $file
  utl::info FLW 957 "eco1: [llength $faults] routing faults on the routed nets"

  # The variant starts from fill, so that the flow's own final report and GDS steps finish it.
  write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
}

source $::env(SCRIPTS_DIR)/load.tcl

# The round runs in two sessions. Repair reads the routed block of the input variant and writes
# 6_eco_preroute.odb. Route starts from that database in a session of its own, so that the route
# can be repeated without the repair (make eco-route).
if {$::env(ECO_STEP) eq "repair"} {
  set ::env(RESULTS_DIR) $::env(ECO_INPUT_DIR)
  # An ECO variant has no 6_final.sdc of its own: a second round reads its input's fill SDC.
  set input_sdc [expr {[file exists [file join $::env(ECO_INPUT_DIR) 6_final.sdc]] ? "6_final.sdc" : "6_1_fill.sdc"}]
  load_design 6_final.odb $input_sdc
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
  set parasitics_source "sign-off's parasitics"
  if {$spef_found == 0} {
    utl::warn FLW 910 "eco: no sign-off parasitics in $::env(ECO_PARASITICS), estimated from placement"
    estimate_parasitics -placement
    set parasitics_source "the placement estimate"
  } elseif {$spef_found != [llength $::env(CORNERS)]} {
    utl::error FLW 911 "eco: sign-off parasitics for only $spef_found of the corners $::env(CORNERS)"
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # CLOCK NETS TO SPLIT
  # repair_design leaves clock nets alone, and the tree's wire model (M5) underestimates the routed
  # clock wire: at global route of cts-c4-15 four leaf buffers of the register tree had 320 to 356 ps
  # of input slew at SS, and in signoff-1 leaves of up to 37 x 32 um gave 149 ps at TT on register
  # clock pins (limit 60). A clock net with a register or gate clock pin over 75 ps, or a buffer
  # input over 250 ps, at SS is split (below).
  proc dcs_load_slew {pin} {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $rf max]])}]
      }
    }
    return $worst
  }
  proc dcs_clock_splits {} {
    set splits {}
    foreach cell [get_cells -filter "ref_name =~ BUFx12f*"] {
      set driver [sta::sta_to_db_inst $cell]
      set output [[$driver findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set worst_register 0.0
      set worst_buffer 0.0
      foreach load_pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] -filter "direction == input"] {
        set slew [dcs_load_slew $load_pin]
        set master [[sta::sta_to_db_inst [get_cells -of_objects $load_pin]] getMaster]
        if {[string match BUF* [$master getName]]} {
          set worst_buffer [expr {max($worst_buffer, $slew)}]
        } else {
          set worst_register [expr {max($worst_register, $slew)}]
        }
      }
      if {$worst_register > 75.0 || $worst_buffer > 250.0} {
        lappend splits [list [$output getName] $driver $worst_register $worst_buffer]
      }
    }
    return $splits
  }

  # NOTHING TO FIX
  # The round acts only on a violation on sign-off's parasitics: negative setup or hold slack at
  # any corner, a slew or capacitance limit broken, or a clock net to split. The constraints set no
  # fanout limit, and sta::max_fanout_violation_count crashes without one (a segmentation fault in
  # CheckFanouts::check on final-c4-17). Repairing a clean block to the flow's margins reroutes nets
  # and moves the figures that sign-off passed: on final-c4-17, eco-c4-17 added 35 hold buffers for
  # a 10 ps hold margin and rerouted 235 nets, and sign-off then read setup +5.4 ps (from +6.5) and
  # FF hold +2.5 ps (from +3.3) (runs/2026-12-23-release.rst). With nothing to fix, the routed block
  # goes on unchanged, the route step skips the router, and the log says so (FLW-0930, FLW-0932).
  set unchanged_marker [file join $::env(ECO_RESULTS_DIR) 6_eco_unchanged.txt]
  file delete $unchanged_marker
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_violations [sta::max_slew_violation_count]
  set capacitance_violations [sta::max_capacitance_violation_count]
  set clock_splits [llength [dcs_clock_splits]]
  set summary [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d clock nets to split" \
    $worst_setup $worst_hold $slew_violations $capacitance_violations $clock_splits]
  if {$worst_setup >= 0.0 && $worst_hold >= 0.0 && $slew_violations == 0 && \
      $capacitance_violations == 0 && $clock_splits == 0} {
    utl::info FLW 930 "eco: nothing to fix on $parasitics_source ($summary); the routed block goes on unchanged"
    file mkdir $::env(ECO_RESULTS_DIR)
    write_db $::env(ECO_RESULTS_DIR)/6_eco_preroute.odb
    write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_eco_preroute.sdc
    set marker [open $unchanged_marker w]
    puts $marker "Written by flow/eco.tcl: nothing to fix on $parasitics_source ($summary); the routed block goes on unchanged."
    close $marker
    exit
  }
  utl::info FLW 931 "eco: repairing ($summary)"

  # REPAIR
  # Slew and capacitance first: sign-off found long transitions on the clock gates' enables.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  # The hold buffers (HB*) are freed only for the hold repair: with them free before repair_design,
  # c8-route-3's round took an HB1 as a wire repeater (wire17921), 50 um from its driver and 180 um
  # from its load, and setup missed by 305 ps through it (signoff-c8-4).
  set_dont_use $::env(DONT_USE_CELLS)

  # WIRE SLEW ON SIGN-OFF'S PARASITICS
  # repair_design judges the nets that it changes on its own estimate and, with sign-off's SPEF
  # read, on wire load models (EST-0027), so it finds few of sign-off's slew misses: 2 of 66 on
  # c8-route-4, where placement buffers drove 30 to 35 result-entry data pins over boxes of up to
  # 143 x 51 um, at 152 ps at the driver and up to 477 ps at the far pin (slew-net-1). Each signal
  # net with a pin over its slew or capacitance limit on sign-off's parasitics is split here by
  # place: its loads are grouped as at most ECO_SPLIT_FANOUT pins within ECO_SPLIT_SPAN um (half
  # perimeter), each group behind an ECO_SPLIT_BUFFER at its centre, and the group buffers are
  # grouped in the same way until one group remains, so that no net of the new tree spans more.
  foreach {name value} {ECO_SPLIT_FANOUT 8 ECO_SPLIT_SPAN 30 ECO_SPLIT_BUFFER BUFx4f_ASAP7_75t_L} {
    if {![env_var_exists_and_non_empty $name]} {
      set ::env($name) $value
    }
  }
  proc dcs_eco_groups {loads fanout span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $loads]
    if {$count <= $fanout && $width + $height <= $span} {
      return [list $loads]
    }
    if {$count == 1} {
      return [list $loads]
    }
    set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set first [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    return [concat [dcs_eco_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout $span] \
                   [dcs_eco_groups [lrange $sorted $first end] $fanout $span]]
  }
  proc dcs_slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    set pins 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        if {[string match *VIOLATED* $line]} {
          utl::error FLW 973 "eco: slew report line not read: $line"
        }
        continue
      }
      incr pins
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 969 "eco: pin $name of the slew report not found"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
      }
      dict set nets [$net getName] $net
    }
    return [list $pins $nets]
  }
  set split_master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
  if {$split_master eq "NULL"} {
    utl::error FLW 970 "eco: no split buffer master $::env(ECO_SPLIT_BUFFER)"
  }
  lassign [dcs_slew_nets] slew_pins slew_nets
  if {$slew_pins == 0 && $slew_violations + $capacitance_violations > 0} {
    utl::error FLW 974 "eco: $slew_violations slew and $capacitance_violations capacitance violations counted, but none read from the report"
  }
  set split_buffers 0
  dict for {name net} $slew_nets {
    set level {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend level [list $iterm $x $y]
      }
    }
    set first_buffer $split_buffers
    while {1} {
      set groups [dcs_eco_groups $level $::env(ECO_SPLIT_FANOUT) [ord::microns_to_dbu $::env(ECO_SPLIT_SPAN)]]
      if {[llength $groups] <= 1} {
        break
      }
      set next {}
      foreach group $groups {
        if {[llength $group] == 1} {
          lappend next [lindex $group 0]
          continue
        }
        set buffer [odb::dbInst_create $block $split_master eco_split_buf_$split_buffers]
        set group_net [odb::dbNet_create $block eco_split_net_$split_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        foreach load $group {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $group_net
        }
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        $buffer setLocation [expr {$x - [$split_master getWidth] / 2}] [expr {$y - [$split_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lassign [[$buffer findITerm A] getAvgXY] found ax ay
        lappend next [list [$buffer findITerm A] $ax $ay]
        incr split_buffers
      }
      if {[llength $next] >= [llength $level]} {
        break
      }
      set level $next
    }
    utl::info FLW 971 "eco: net $name split by [expr {$split_buffers - $first_buffer}] buffers"
  }
  utl::info FLW 972 "eco: $slew_pins pins over their slew or capacitance limit on sign-off's parasitics; [dict size $slew_nets] signal nets split by $split_buffers buffers into groups of at most $::env(ECO_SPLIT_FANOUT) within $::env(ECO_SPLIT_SPAN) um"
  repair_design -verbose

  # CLOCK NETS
  # Each net found above is split in two along its longer side: the half away from the driver
  # gets a copy of the driving buffer at its centre, fed from the driver's own input, so that both
  # halves keep the same depth. Each net is split once: the split nets have no extracted
  # parasitics until the round is routed.
  set ::dcs_split_nets {}
  proc dcs_split_clock_net {block net_name driver} {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < 2} {
      return 0
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set driver_side [expr {$axis == 1 ? $dx : $dy}]
    set middle [lindex [lindex $sorted $half] $axis]
    set far [expr {$driver_side < $middle ? $high : $low}]
    set cx [expr {int([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far])}]
    set cy [expr {int([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far])}]
    set index [llength $::dcs_split_nets]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clkbuf_$index]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block eco_clknet_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend ::dcs_split_nets $net_name
    return 1
  }
  for {set round 1} {$round <= 1} {incr round} {
    set splits [dcs_clock_splits]
    foreach split $splits {
      lassign $split net_name driver worst_register worst_buffer
      if {[dcs_split_clock_net $block $net_name $driver]} {
        utl::info FLW 920 [format "eco: round %d, clock net %s split (register pins %.0f ps, buffer inputs %.0f ps at SS)" \
          $round $net_name $worst_register $worst_buffer]
      }
    }
    utl::info FLW 921 "eco: round $round, [llength $splits] clock nets split"
    if {![llength $splits]} {
      break
    }
  }

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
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
  set wanted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && ![$inst isFixed]} {
      dict set wanted [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement

  # FAR MOVES
  # With its neighbours locked, a new or resized cell can land far from where the repair put it
  # if that spot is full. For each cell moved further than ECO_MAX_MOVE um, the locked cells
  # within ECO_UNLOCK_WINDOW um of its wanted place are freed, it goes back to that place, and
  # legalization runs again, so that the neighbours make room. The neighbours that move are
  # rerouted as touched cells.
  foreach {name value} {ECO_MAX_MOVE 10 ECO_UNLOCK_WINDOW 8} {
    if {![env_var_exists_and_non_empty $name]} {
      set ::env($name) $value
    }
  }
  set max_move [ord::microns_to_dbu $::env(ECO_MAX_MOVE)]
  set window [ord::microns_to_dbu $::env(ECO_UNLOCK_WINDOW)]
  proc dcs_far_moves {block wanted max_move} {
    set far {}
    dict for {name location} $wanted {
      set inst [$block findInst $name]
      lassign $location x0 y0
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $max_move} {
        lappend far [list $inst $x0 $y0 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      }
    }
    return $far
  }
  set far [dcs_far_moves $block $wanted $max_move]
  utl::info FLW 964 "eco: [llength $far] of [dict size $wanted] new or resized cells legalized further than $::env(ECO_MAX_MOVE) um from their wanted place"
  if {[llength $far]} {
    foreach entry $far {
      lassign $entry inst x0 y0 moved
      utl::info FLW 965 [format "eco: %s (%s) moved %.1f um from (%.2f, %.2f)" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $moved] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
      $inst setLocation $x0 $y0
    }
    set freed {}
    foreach inst $locked {
      lassign [$inst getLocation] x y
      foreach entry $far {
        lassign $entry cell x0 y0
        if {abs($x - $x0) <= $window && abs($y - $y0) <= $window} {
          $inst setPlacementStatus PLACED
          lappend freed $inst
          break
        }
      }
    }
    detailed_placement
    set far [dcs_far_moves $block $wanted $max_move]
    utl::info FLW 966 "eco: [llength $freed] neighbours freed; [llength $far] cells still further than $::env(ECO_MAX_MOVE) um"
    foreach entry $far {
      lassign $entry inst x0 y0 moved
      utl::warn FLW 967 [format "eco: %s still %.1f um from its wanted place" [$inst getName] [ord::dbu_to_microns $moved]]
    }
  }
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
  # Clock nets that lost half their loads to a copy of their driver are routed again.
  foreach name $::dcs_split_nets {
    set net [$block findNet $name]
    dict set touched [$net getName] $net
  }
  # Nets named in the router's remaining markers are routed again as well.
  set drc_report [file join $::env(ECO_INPUT_REPORTS) 5_route_drc.rpt]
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
  # STALE PIN CONTACTS
  # A kept wire that touches one of its own pins in two gcells, typically split on a gcell line over
  # the pin's M2 shape, is destroyed as well. The router's workers after its first iteration find pins
  # through the wires in their box, so a worker whose edge falls on that line sees the pin but none of
  # its access points and stops with DRT-1231 (_49460_/A in eco-c4-16, an SDFHx1 SI pin in eco-c4-3).
  # The round restarts the router's box offsets, so it meets the splits that the block's own route left.
  proc dcs_gcells {lines coordinate} {
    set index [lsearch -sorted -integer -bisect $lines $coordinate]
    if {$index >= 0 && [lindex $lines $index] == $coordinate} {
      return [list [expr {$index - 1}] $index]
    }
    return [list $index $index]
  }
  proc dcs_pin_shapes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] left bottom
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        switch [$inst getOrient] {
          R0 {set rect [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]}
          MX {set rect [list [expr {$left + $x1}] [expr {$bottom + $height - $y2}] [expr {$left + $x2}] [expr {$bottom + $height - $y1}]]}
          MY {set rect [list [expr {$left + $width - $x2}] [expr {$bottom + $y1}] [expr {$left + $width - $x1}] [expr {$bottom + $y2}]]}
          R180 {set rect [list [expr {$left + $width - $x2}] [expr {$bottom + $height - $y2}] [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}]]}
          default {utl::error FLW 917 "eco: orientation [$inst getOrient] of [$inst getName] not handled"}
        }
        lappend shapes [$layer getName] $rect
      }
    }
    return $shapes
  }
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set stale 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[lindex [dcs_gcells $grid_x [$box xMin]] 0] != [lindex [dcs_gcells $grid_x [$box xMax]] 1] || \
          [lindex [dcs_gcells $grid_y [$box yMin]] 0] != [lindex [dcs_gcells $grid_y [$box yMax]] 1]} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} {
      continue
    }
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        lappend points $layer $point
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
        lappend points $layer $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend points [[$via getBottomLayer] getName] $point [[$via getTopLayer] getName] $point
        set layer [[$via getTopLayer] getName]
      } elseif {$op <= $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      }
    }
    foreach iterm $pins {
      set contacts {}
      foreach {shape_layer rect} [dcs_pin_shapes $iterm] {
        lassign $rect x1 y1 x2 y2
        foreach {point_layer point} $points {
          lassign $point x y
          if {$point_layer eq $shape_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            dict set contacts [list [dcs_gcells $grid_x $x] [dcs_gcells $grid_y $y]] 1
          }
        }
      }
      if {[dict size $contacts] > 1} {
        utl::info FLW 918 "eco: net [$net getName] touches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in [dict size $contacts] gcells, rerouted"
        dict set touched [$net getName] $net
        incr stale
        break
      }
    }
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 912 "eco: [dict size $touched] nets rerouted ($stale for stale pin contacts), $swaps threshold swaps keep their wires"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  file mkdir $::env(ECO_RESULTS_DIR)
  write_db $::env(ECO_RESULTS_DIR)/6_eco_preroute.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_eco_preroute.sdc
} else {
  # ROUTING AND FILL
  set ::env(RESULTS_DIR) $::env(ECO_RESULTS_DIR)
  load_design 6_eco_preroute.odb 6_eco_preroute.sdc
  set_propagated_clock [all_clocks]
  set unchanged_marker [file join $::env(ECO_RESULTS_DIR) 6_eco_unchanged.txt]
  if {[file exists $unchanged_marker]} {
    # The repair step found nothing to fix and changed nothing: the routed and filled block goes on.
    utl::info FLW 932 "eco: the repair step changed nothing, so the route step keeps the routed block without routing"
  } else {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    filler_placement $::env(FILL_CELLS)
    global_connect
  }
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min

  # The ECO variant starts from fill, so that the flow's own final report and GDS steps finish it.
  write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
}

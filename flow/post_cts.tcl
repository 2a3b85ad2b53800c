# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net of the tree
# that drives the clock gates nearest that pin. Its clock then arrives with the gated clocks,
# ahead of the registers behind them, which leaves room for the SRAM's 50 ps of input hold.
# Hung straight on a register leaf, four SRAMs put 190 ps of wire on one net, and an SRAM on
# the ungated register tree missed hold by 110 ps at FF.
set block [ord::get_db_block]

# Nets of the buffer tree below root, each with the cells that it clocks.
proc dcs_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
    dict set nets $net $sinks
  }
  return $nets
}

proc dcs_gate_nets {root} {
  set leaves {}
  dict for {net sinks} [dcs_tree_nets $root] {
    foreach inst $sinks {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc dcs_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
  }
  return 1e18
}

proc dcs_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set sram_index 0
set clock_buffer [$block findInst clkbuf_0_clk]
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set root [$block findNet $root_name]
  set leaves [dcs_gate_nets $root]
  if {![llength $leaves]} {
    set leaves [list $root]
  }
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[dcs_distance $leaf $x $y] < [dcs_distance $best $x $y]} {
      set best $leaf
    }
  }
  set macro [[$block findInst $name] getBBox]
  set step [$block getDbUnitsPerMicron]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set buffer_x [expr {[$macro xMin] - 3 * $step}]
  } else {
    set buffer_x [expr {[$macro xMax] + $step}]
  }
  set buffer [odb::dbInst_create $block [$clock_buffer getMaster] clkbuf_sram_[incr sram_index]]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  utl::info FLW 904 "post_cts: $name clock from [$best getName] through [$buffer getName]"
}
global_connect

# REGISTER TREE DELAY CHAIN
# The tree builder takes the clock gates for macros and puts the ungated registers on a tree of
# their own (clk_regs) behind a chain of delay buffers, which overshoots. Buffers come off the end
# of the chain until the port registers on that tree straddle the mean, since the port rule
# binds them one by one and the chain's other registers have no such limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc dcs_late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Late clock arrival of each register against the mean of all registers, and its clock pin.
proc dcs_register_offsets {} {
  sta::find_timing
  set arrivals {}
  set ::register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set arrival [dcs_late_arrival $pin]
    if {![string match ICG* $master] && ![string match fakeram* $master] && $arrival ne ""} {
      dict set arrivals [get_full_name $cell] $arrival
      dict set ::register_clock_pins [get_full_name $cell] $pin
    }
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [dict map {name arrival} $arrivals {expr {$arrival - $mean}}]
}

# Port registers, found as the clock check finds them but from the netlist
set port_inputs [get_ports {rf_* lf_* ofs_* cor_tready rst_n}]
set port_outputs [get_ports {rf_tready lf_tready ofs_tready cor_tvalid cor_tdata* cor_tlast}]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
                     [get_fanin -to $port_outputs -flat -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

set offsets [dcs_register_offsets]
set register_tree [$block findNet clk_regs]
if {$register_tree ne "NULL"} {
  set chain {}
  set tree_driver [dcs_driver $register_tree]
  set net [[$tree_driver findITerm A] getNet]
  while {[set inst [dcs_driver $net]] ne "NULL" && [string match delaybuf* [$inst getName]]} {
    set chain [linsert $chain 0 [$inst getName]]
    set net [[$inst findITerm A] getNet]
  }

  set tree_offsets {}
  set port_offsets {}
  dict for {net sinks} [dcs_tree_nets $register_tree] {
    foreach inst $sinks {
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $offsets $name]} {
        lappend tree_offsets [dict get $offsets $name]
        if {[dict exists $port_registers $name]} {
          lappend port_offsets [dict get $offsets $name]
        }
      }
    }
  }
  if {[llength $port_offsets]} {
    set excess [expr {([tcl::mathfunc::max {*}$port_offsets] + [tcl::mathfunc::min {*}$port_offsets]) / 2}]
  } else {
    set excess [expr {[tcl::mathop::+ {*}$tree_offsets] / [llength $tree_offsets]}]
  }
  set trimmed 0
  if {[llength $chain]} {
    set chain_delay [expr {[dcs_late_arrival [get_pins [$tree_driver getName]/A]] \
                           - [dcs_late_arrival [get_pins [lindex $chain 0]/A]]}]
    set stage [expr {$chain_delay / [llength $chain]}]
    set trimmed [expr {min([llength $chain], max(0, int(round($excess / $stage))))}]
  }
  utl::info FLW 905 [format "post_cts: clk_regs %d registers, %d on ports centred %+.1f ps from the mean, %d of %d delay buffers removed" \
    [llength $tree_offsets] [llength $port_offsets] $excess $trimmed [llength $chain]]
  if {$trimmed} {
    remove_buffers {*}[lrange $chain end-[expr {$trimmed - 1}] end]
  }
}

# EARLY PORT REGISTERS
# The tree builder balances the clock gates' pins and not the registers behind them, so a gated
# port tree arrives as a whole up to 30 ps before the mean. On each leaf net, the port registers
# more than 10 ps early move behind one more clock buffer of their own.
set early_limit -10.0
set leaf_buffers 0
set step [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set offsets [dcs_register_offsets]
  set early {}
  dict for {name offset} $offsets {
    if {$offset < $early_limit && [dict exists $port_registers $name]} {
      set pin [dict get $::register_clock_pins $name]
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net_name pins} $early {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins] / $step}] [expr {$y / [llength $pins] / $step}]]
    insert_buffer -buffer_cell [[$clock_buffer getMaster] getName] -load_pins $pins -location $location \
      -buffer_name clkbuf_port -net_name clknet_port
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr leaf_buffers
  }
  utl::info FLW 907 "post_cts: round $round, [dict size $early] leaf nets with early port registers buffered"
}
utl::info FLW 908 "post_cts: $leaf_buffers clock buffers before early port registers"

# LATE PORT REGISTERS
# A port register placed far from its gated tree takes the wire's delay on top of its leaf's
# (43 ps for a stream's user bit 100 um from its tree). It moves to the net ahead of its leaf
# buffer, and back if that leaves it no nearer the mean or leaves any port register further
# from it: the move loads that net and delays every leaf below it (in cts-c4-13 one such move
# slowed the net's slew to 93 ps and put 64 result registers 39 ps after the mean). Only
# registers with more than 20 ps of leaf wire move.
set late_limit 15.0
set wire_limit 20.0

proc dcs_port_worst {offsets port_registers} {
  set worst 0.0
  dict for {name offset} $offsets {
    if {[dict exists $port_registers $name]} {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set offsets [dcs_register_offsets]
set port_worst [dcs_port_worst $offsets $port_registers]
dict for {name offset} $offsets {
  if {$offset <= $late_limit || ![dict exists $port_registers $name]} {
    continue
  }
  set pin [dict get $::register_clock_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [$iterm getNet]
  set driver [dcs_driver $leaf]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set wire [expr {[dcs_late_arrival $pin] - [dcs_late_arrival [get_pins [$driver getName]/Y]]}]
  if {$wire <= $wire_limit} {
    continue
  }
  $iterm disconnect
  $iterm connect [[$driver findITerm A] getNet]
  estimate_parasitics -placement
  set moved_offsets [dcs_register_offsets]
  set moved [dict get $moved_offsets $name]
  set moved_worst [dcs_port_worst $moved_offsets $port_registers]
  if {abs($moved) >= abs($offset) || $moved_worst > $port_worst} {
    $iterm disconnect
    $iterm connect $leaf
    estimate_parasitics -placement
    set moved $offset
  } else {
    set port_worst $moved_worst
  }
  utl::info FLW 909 [format "post_cts: %s %+.1f ps from the mean with %.1f ps of leaf wire, now %+.1f" \
    $name $offset $wire $moved]
}

# LATE GATED PORT TREES
# The tree builder balances the clock gates' pins and not the depth below them, so a gate with a
# shallow tree of port registers can sit behind delay buffers that put its whole tree late: in
# cts-c4-13 the result merge's output registers were 39 ps after the mean at SS. Such a gate's
# clock pin moves up to the net ahead of its driving buffer, and back if that brings its own port
# registers no nearer the mean or puts the worst port register further from it. A gate can move
# up twice.
estimate_parasitics -placement
set offsets [dcs_register_offsets]
set port_worst [dcs_port_worst $offsets $port_registers]
set gates_moved 0
for {set round 1} {$round <= 2} {incr round} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set late {}
    set tree_ports {}
    dict for {net sinks} [dcs_tree_nets $gclk] {
      foreach sink $sinks {
        set name [string map {\\ {}} [$sink getName]]
        if {[dict exists $port_registers $name] && [dict exists $offsets $name]} {
          lappend late [dict get $offsets $name]
          dict set tree_ports $name 1
        }
      }
    }
    if {![llength $late] || [tcl::mathop::+ {*}$late] / [llength $late] <= $late_limit} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set leaf [$iterm getNet]
    set driver [dcs_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set moved_offsets [dcs_register_offsets]
    set moved_worst [dcs_port_worst $moved_offsets $port_registers]
    if {$moved_worst > $port_worst || \
        [dcs_port_worst $moved_offsets $tree_ports] >= [dcs_port_worst $offsets $tree_ports]} {
      $iterm disconnect
      $iterm connect $leaf
      set kept "moved back"
    } else {
      set port_worst $moved_worst
      set offsets $moved_offsets
      set kept "kept"
      incr gates_moved
    }
    utl::info FLW 917 [format "post_cts: %s with %d port registers %+.1f ps from the mean, up one level, %s (worst port register %+.1f)" \
      [$inst getName] [llength $late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] $kept $port_worst]
  }
}
estimate_parasitics -placement
utl::info FLW 918 "post_cts: $gates_moved clock gates moved up one level"

# TIMING WITH THE BUILT TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DCS_SDC)
estimate_parasitics -placement
report_clock_skew

# The platform bars every xp cell, the hold buffers (HB*) among them. With BUFx2 alone, hold
# repair reached its buffer limit (RSZ-0060) at 11,862 buffers with 543 ps of TNS left.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing_helper -setup

# Hold repair stops at a tenth of the cell count in buffers and leaves the rest to the ECO
# round, so that a clock fault shows as a miss rather than as the resizer's limit (RSZ-0060).
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  utl::warn FLW 906 "post_cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

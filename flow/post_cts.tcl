# SRAM CLOCK PINS
# Each SRAM joins the leaf of the register tree, below the net that it left, whose driver
# stands nearest its clock pin. Its clock then arrives with the registers around it.
set block [ord::get_db_block]

proc dcs_clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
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
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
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

foreach entry $::sram_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set root [$block findNet $root_name]
  set leaves [dcs_clock_leaves $root]
  if {![llength $leaves]} {
    set leaves [list $root]
  }
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[dcs_distance $leaf $x $y] < [dcs_distance $best $x $y]} {
      set best $leaf
    }
  }
  $pin connect $best
  utl::info FLW 904 "post_cts: $name clock on [$best getName]"
}

# REGISTER TREE DELAY CHAIN
# The tree builder takes the clock gates for macros and puts the ungated registers on a tree of
# their own (clk_regs) behind a chain of delay buffers, which left those registers about 60 ps
# after the mean at SS. Buffers come off the end of the chain until its registers sit at the mean.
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

proc dcs_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [dcs_late_arrival $pin]
  if {![string match ICG* $master] && ![string match fakeram* $master] && $arrival ne ""} {
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  }
}
set register_tree [$block findNet clk_regs]
if {$register_tree ne "NULL"} {
  set chain {}
  set tree_driver [dcs_driver $register_tree]
  set net [[$tree_driver findITerm A] getNet]
  while {[set inst [dcs_driver $net]] ne "NULL" && [string match delaybuf* [$inst getName]]} {
    set chain [linsert $chain 0 [$inst getName]]
    set net [[$inst findITerm A] getNet]
  }

  set tree_arrivals {}
  foreach leaf [dcs_clock_leaves $register_tree] {
    foreach iterm [$leaf getITerms] {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[$iterm isInputSignal] && [dict exists $arrivals $name]} {
        lappend tree_arrivals [dict get $arrivals $name]
      }
    }
  }
  set values [dict values $arrivals]
  set excess [expr {[tcl::mathop::+ {*}$tree_arrivals] / [llength $tree_arrivals] \
                    - [tcl::mathop::+ {*}$values] / [llength $values]}]
  set trimmed 0
  if {[llength $chain]} {
    set chain_delay [expr {[dcs_late_arrival [get_pins [$tree_driver getName]/A]] \
                           - [dcs_late_arrival [get_pins [lindex $chain 0]/A]]}]
    set stage [expr {$chain_delay / [llength $chain]}]
    set trimmed [expr {min([llength $chain], max(0, int(round($excess / $stage))))}]
  }
  utl::info FLW 905 [format "post_cts: clk_regs %d registers %+.1f ps from the mean, %d of %d delay buffers removed" \
    [llength $tree_arrivals] $excess $trimmed [llength $chain]]
  if {$trimmed} {
    remove_buffers {*}[lrange $chain end-[expr {$trimmed - 1}] end]
  }
}

# TIMING WITH THE BUILT TREE
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DCS_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

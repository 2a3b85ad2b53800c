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

# TIMING WITH THE BUILT TREE
# Port delays now count from the mean arrival at the registers. OpenSTA crashes here in
# set_driving_cell on an input port that drives nothing, so the RTL must read every input.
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

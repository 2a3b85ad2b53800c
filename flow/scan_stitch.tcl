# SCAN CHAINS
# Chain k takes the k-th of SCAN_CHAINS equal parts of the flops in order of height and runs west
# to east through them, from scan_in[k] on the west edge to scan_out[k] on the east edge. At
# placement the order follows each flop's own position. After the clock gate split (pre_cts.tcl)
# it follows the centre of the flop's clock group first, so that neighbours on a chain share a
# gate and the shift path between them sees almost no clock skew.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group_x $x
    set group_y $y
    set clock [[$inst findITerm CLK] getNet]
    if {[info exists ::scan_group_centres] && [dict exists $::scan_group_centres [$clock getName]]} {
      lassign [dict get $::scan_group_centres [$clock getName]] group_x group_y
    }
    lappend flops [list $x $group_x $group_y $inst]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $flops]]]
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# RESTITCH
# Chains stitched before lose their scan inputs first. Port buffers stay on the chain, and
# buffers left driving nothing go once the chains are stitched again.
set unstitched 0
foreach flop $flops {
  set pin [[lindex $flop 3] findITerm SI]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr unstitched
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain length first last"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  set band [lsort -integer -index 1 [lsort -integer -index 0 $band]]
  incr start $length

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_loads {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads [$iterm getInst]
    }
  }
  if {[llength $port_loads] == 1 && [string match BUF* [[[lindex $port_loads 0] getMaster] getName]]} {
    set previous [[[lindex $port_loads 0] findITerm Y] getNet]
  }
  foreach flop $band {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The tie cell goes once the port takes the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set port_buffer NULL
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer ne "NULL"} {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }
  if {$port_buffer eq "NULL" && $tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $report "$chain $length [[lindex $band 0 3] getName] [[lindex $band end 3] getName]"
}
close $report

# UNLOADED BUFFERS
for {set removed 1} {$removed} {} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [$output getSigType] eq "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}

utl::info FLW 902 "scan_stitch: $total flops in $chains chains ($unstitched scan inputs stitched before)"

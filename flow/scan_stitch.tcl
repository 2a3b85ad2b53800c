# SCAN CHAINS
# Chain k collects the k-th of SCAN_CHAINS equal bands of flops by height and runs west to
# east through them, from scan_in[k] on the west edge to scan_out[k] on the east edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain length first last"
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set band [lsort -integer -index 0 [lrange $flops $start [expr {$start + $length - 1}]]]
  incr start $length

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $band {
    set inst [lindex $flop 2]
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
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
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

  puts $report "$chain $length [[lindex $band 0 2] getName] [[lindex $band end 2] getName]"
}
close $report
utl::info FLW 902 "scan_stitch: $total flops in $chains chains"

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net during tree building, so that the tree builder
# puts no SRAM on a macro tree of its own. post_cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 903 "pre_cts: [llength $::sram_clocks] SRAM clock pins held back"

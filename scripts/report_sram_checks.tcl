source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(SRAM_RESULTS)
load_design 6_final.odb 6_1_fill.sdc

# CONSTRAINTS AND PARASITICS
# The mode's SDC as sign-off reads it, and sign-off's own SPEF for each corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SRAM_MODE)
read_sdc $::env(DCS_SDC)
if {$::env(SRAM_MODE) eq "shift"} {
  read_sdc [file join [file dirname $::env(DCS_SDC)] aludra_dcs_shift.sdc]
}
foreach corner $::env(CORNERS) {
  set spef [file join $::env(SRAM_PARASITICS) [dict get {slow SS fast FF} $corner].spef]
  if {![file exists $spef]} {
    utl::error FLW 960 "sram checks: no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# SRAM INPUT PINS
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 10} {
  utl::error FLW 961 "sram checks: [llength $srams] SRAM instances, not 10"
}
set pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend pins $pin
  }
}

# WORST CHECKS
# Each corner's worst setup and hold slack at the SRAM inputs, as the SDC derates them and then
# with 10% on the SRAM setup and hold checks.
proc worst_checks {label pins} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $path] != 1} {
        utl::error FLW 962 "sram checks: no $delay path at $corner"
      }
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts [format "SRAM %-6s %-5s %-5s %-4s %8.1f ps  %s" $::env(SRAM_MODE) $label $corner \
        [dict get {max setup min hold} $delay] $slack $endpoint]
    }
  }
}

worst_checks sdc $pins
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
worst_checks 10pct $pins

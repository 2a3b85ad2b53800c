source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# One corner a session, because with several loaded the fast model takes the slow corner's
# clock-to-output. The SDC has no driving cell, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name aludra_dcs_$::env(VIEWS_CORNER) \
  $::env(VIEWS_DIR)/aludra_dcs_$::env(VIEWS_CORNER).lib

if {$::env(VIEWS_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/aludra_dcs.lef
}

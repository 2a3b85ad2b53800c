# SLEW MARGIN
# The global-route estimate read the slowest data pins of final-c4-16 10 to 15% under sign-off's
# extraction (298 ps against 330 ps at SS on bank read-data nets), so the slew repair at this
# step keeps 15% in hand where the configuration sets no margin of its own.
if {![env_var_exists_and_non_empty SLEW_MARGIN]} {
  set ::env(SLEW_MARGIN) 15
}

# REPAIR AFTER GLOBAL ROUTING
# The flow's global-route step repairs with repair_timing_helper after setting the platform's
# dont-use list again, which bars the hold buffers (HB*). With BUFx2 alone its hold repair did not
# converge: in grt-c4-15 it inserted 1,936 buffers over 3,082 endpoints in ten minutes while the
# worst hold slack stayed at -42.5 ps and the total grew. The helper is replaced for this step: setup
# as the flow does it, then hold with the HB cells freed and at most 5% of the cells in buffers.
# The incremental route after a repair moves wires, and in grt-c4-16 it took the worst hold slack
# from +15.0 to -15.3 ps, so hold is checked and repaired once more on the rerouted nets.
proc ::repair_timing_helper {args} {
  set common [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose]
  log_cmd repair_timing -setup {*}$common
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  if {[catch {log_cmd repair_timing -hold {*}$common -max_buffer_percent 5} message]} {
    utl::warn FLW 919 "global route: hold repair stopped: $message"
  }

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -min
  if {[catch {log_cmd repair_timing -hold {*}$common -max_buffer_percent 1} message]} {
    utl::warn FLW 924 "global route: second hold repair stopped: $message"
  }
}

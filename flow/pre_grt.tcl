# REPAIR AFTER GLOBAL ROUTING
# The flow's global-route step repairs with repair_timing_helper after setting the platform's
# dont-use list again, which bars the hold buffers (HB*). With BUFx2 alone its hold repair did not
# converge: in grt-c4-15 it inserted 1,936 buffers over 3,082 endpoints in ten minutes while the
# worst hold slack stayed at -42.5 ps and the total grew. The helper is replaced for this step: setup
# as the flow does it, then hold with the HB cells freed and at most 5% of the cells in buffers,
# so that the rest is left to the ECO round on sign-off's parasitics.
proc ::repair_timing_helper {args} {
  set common [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose]
  log_cmd repair_timing -setup {*}$common
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  if {[catch {log_cmd repair_timing -hold {*}$common -max_buffer_percent 5} message]} {
    utl::warn FLW 919 "global route: hold repair stopped: $message"
  }
}

Eight-channel derivative: test-enable nets, ECO round and tree for the four-pixel netlist
=======================================================================================

The four-pixel result buffers' layout c8-route-3 gave SIGNOFF FAIL on slew, setup, hold and clock-pin
slew, and its own checks failed the port registers (runs/2026-12-25-c8-result-buffer.rst). This record
covers the fixes and the two layouts that followed, c8-route-4 (commit c0e14ca) and c8-route-5 (commit
6f2921a with the ECO round of a91f40d and the second round of 12a586a). Both ran the derivative's flow
from synthesis at 8 threads.

Test-enable nets
----------------

Each copy of a clock gate shares its gate's test enable, and placement's repair had left up to 98
test-enable pins on one buffer. Routed, the last pin saw 429.6 ps at FF (se-trace-1). A fanout limit of
24 in the constraints (b808e74) split those nets, but it bound every net in the later repairs, and the
global route's setup repair stayed at -45.0 ps on 307 endpoints (c8-grt-4). flow/pre_cts.tcl now splits
only the nets that drive a test-enable pin (``SE`` of a gate or a scan flop): loads are grouped by place
into at most 16 pins within 40 um, each group behind a BUFx4f at its centre (``ENABLE_FANOUT``,
``ENABLE_SPAN``, ``ENABLE_BUFFER`` in flow/config_c8.mk). In c8-cts-5 this split 408 of 415 nets, the
widest with 497 loads, with 1,520 buffers, and setup and hold after the tree stayed at +7.5 and -3.5 ps.
On c8-route-4's routed block with sign-off's SPEF no test-enable pin was over the slew limit
(slew-net-1), against 103 at FF in c8-route-3.

ECO round
---------

Three faults of the ECO round (flow/eco.tcl) were mended.

- The HB delay cells were free before ``repair_design``, which took an HB1 as a wire repeater
  (``wire17921`` in c8-route-3), 50 um from its driver and 180 um from its load; setup missed by 305 ps
  through it. They are now freed only for the hold repair. On c8-eco2-3 with sign-off's SPEF the repair
  step then sized the path's buffers up and reached +10.3 ps (eco-test-1, not routed).
- A new or resized cell that legalization moved more than 10 um is put back with the locked cells
  within 8 um of its place freed, and legalized again (FLW-0964 to FLW-0967). In c8-route-5's first
  round 2 of 130 cells stayed 17.8 and 17.9 um away: their place lay over a macro, where no cell can be
  freed.
- With sign-off's SPEF read, ``repair_design`` judges changed nets on wire load models (EST-0027) and
  found 2 of c8-route-4's 66 slew misses. Those were two placement buffers' nets of 30 and 35
  result-entry data pins over up to 143 x 51 um, 151.5 ps at the driver and 477.0 ps at the far pin
  (slew-net-1). The round now reads the violators from ``report_check_types`` on sign-off's parasitics
  and builds a tree of groups of at most 8 pins within 30 um for each signal net among them (FLW-0969
  to FLW-0974). A report line that does not parse stops the round (split-test-2).

c8-route-4's ECO route did not finish: flow/eco.tcl was edited while the route step ran, and the step
stopped at its write after routing (``can't read "box"``), so its layout was not judged.

Port registers
--------------

After the tree of c8-cts-5 the own clock check put the left ingress's data registers at the west end
+35.2 ps from the mean at SS (limit 30). Their branch crossed two hang repeaters, one on the first
level of the west half and one before their leaf group, each a stage of 18 to 25 ps (port-lat-1)::

     1    3.4    9.9   19.4 1081.8 ^ clkbuf_1_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
     1    9.0   15.8   17.7 1100.1 ^ clkbuf_hang_0/Y (BUFx12f_ASAP7_75t_L)
    ...
     1   12.3   18.7   25.3 1245.6 ^ clkbuf_hang_12/Y (BUFx12f_ASAP7_75t_L)

Three trials from the same placement (variant c8x):

======================================== ============================== ==========================
Trial                                    Port registers after the tree  Run
======================================== ============================== ==========================
Repeater beyond 50 um (before)           -38.0 to +37.4 ps (estimate);  c8-cts-5
                                         +35.2 ps at SS (check)
Matching repeaters on sibling branches   -41.2 to +31.3 ps (estimate)   c8x-cts-1, dropped
Repeater at the middle of the hang       -38.0 to +38.9 ps (estimate)   c8x-cts-2, dropped
Repeater only beyond 100 um              -28.1 ps SS, +26.0 ps FF,      c8x-cts-3, taken
                                         +24.1 ps TT (check)
======================================== ============================== ==========================

With the limit at 100 um the tree has 5 repeaters in place of 50, the skew at SS falls from 76.0 to
59.3 ps and the clock-pin slew stays 27.9 ps at TT. c8-route-5's tree gives the same check figures
(check-clock-c8-route-5).

Layout c8-route-5
-----------------

============================== ===========================================================================
Step                           Result
============================== ===========================================================================
global route                   no overflow; setup +10.3 ps, hold +10.0 ps after repair; 18.5 min
detailed route                 0 violations
sign-off SPEF, before the ECO  setup -48.7 ps (``u_lane_a.result_read[0]`` to ``u_result_merge.cor_tdata[55]``,
                               the 32-entry read mux, worst-2), hold +0.5 ps, 13 slew violations
ECO round 1 (c8_eco)           7 clock nets split, 2 signal nets needed no split, 15 cells resized, 115 hold
                               buffers, 0 router violations
sign-off, round 1              electrical and clocks pass; setup -6.72 ps at SS on 3 endpoints, hold -3.57 ps
                               at FF on 2 (signoff-c8-5q)
ECO round 2 (c8_eco2)          on signoff-c8-5q's SPEF: 26 cells resized, 55 hold buffers
============================== ===========================================================================

signoff-c8-5 (``signoff run signoff/aludra_dcs_c8.toml -D variant=c8_eco2 -D flow=c8 -j 8 --record``,
with c8-route-5's views in views/c8) gave::

    SIGNOFF PASS aludra_dcs_c8: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_points_per_cycle=0.4989 ... cell_area_um2=13166 wire_length_um=7.763e+05
             power_mw=92.803 period_ns=1 setup_slack_ns=0.011743 hold_slack_ns=0.01007

================================ ==========================================================================
Figure                           c8-route-5 (signoff-c8-5, own checks c8-checks-5)
================================ ==========================================================================
setup                            +11.7 ps at SS (``u_lane_a.stage0_channels[168]`` to ``stage1_bottom[71]``)
hold                             +28.0 ps SS, +17.5 ps TT, +10.1 ps FF
shift mode                       setup +4.74 ns at SS, hold as above
clock-pin slew                   32.7 ps (limit 60)
static IR drop                   1.48% VDD, 1.62% VSS at ``clkbuf_5_19_0_clk``
power on the workload            92.8 mW at TT, 58.9 mW of it SRAM estimates
cells                            72,067 synthesized, 83,178 placed, 8.1% SLVT
SRAM checks with the derate      +48.6 ps setup at SS, +10.3 ps hold at FF (c8-sram-5)
own checks                       port registers, clock-pin slew, Vt mix, gating, cell count, 16 scan chains
                                 and the four-state run pass; utilization 48.7% against 46% fails
================================ ==========================================================================

The first sign-off run on this layout stopped early by hand, because its four timing, electrical, clock
and rebuilt rows in signoff/pending had nothing left to fail ("remove the row"); signoff-c8-5 ran after
they were removed. The own scan check first stopped in its own parser and passed after its fix
(c8-checks-5, scan-bad-1).

What was not done
-----------------

- ``make signoff`` has not run from a clean checkout of this commit; c8-route-5 was built stage by
  stage as above, and the second ECO round's make rule (12a586a) ran only as ``make c8-eco`` with the
  first round's sign-off SPEF copied from signoff-c8-5q.
- The utilization at floorplan (48.7% against 46% within 1 point) stays a listed miss: 46% needs a die
  of 54,982 um2 and the locked die-area goal is 52,331 um2 (c8-fp-4).
- c8-route-4's ECO round was not routed to the end (above), so the ECO changes were judged on
  c8-route-5 alone.

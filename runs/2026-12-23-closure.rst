Closure on the constructed tree
===============================

These runs take the tree of runs/2026-12-23-clock-tree.rst (cts-c4-17, grt-c4-17) through detailed
routing, sign-off and the ECO round. All ran in flow variant c5 on 8 threads from commit 7ae9fd6 and
its Makefile follow-ups. The sources were unchanged since, so the stage hashes still match.

Detailed route and GDS (route-c4-17, final-c4-17)
-------------------------------------------------

Detailed routing took 38 minutes (route-c4-16: 88), with a peak of 29.5 GB::

    [INFO DRT-0199]   Number of violations = 19829.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2679.
    [INFO DRT-0199]   Number of violations = 1965.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The step's own log was lost. A second make of the same variant, started to run check-clock, cleaned
the route stage's results while the router was running (the router had already read its input). The
router finished and wrote 5_2_route.odb. The fill, final report and GDS steps then ran from that
database, and the lost global-route database was written again by a copy of that step (grt-c4-17
above). The route's lines above come from the make log. We no longer start make targets of a variant
while one of its stages runs.

Sign-off (signoff-3)
--------------------

``signoff run signoff/aludra_dcs.toml -D variant=c5 -D flow=c5 -j 3 --record`` on final-c4-17 with
the views rebuilt from it::

    SIGNOFF PASS aludra_dcs: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== ================ ================ =================
Figure                              signoff-2        signoff-3        Limit
                                    (final-c4-16)    (final-c4-17)
=================================== ================ ================ =================
Setup, func SS                      +1.5 ps          +6.5 ps          0
Hold, FF                            -6.0 ps          +3.3 ps          0
Port-register skew                  69.2 ps          37.9 ps          50 ps
Clock-pin slew at TT                172.6 ps         41.9 ps          60 ps
Data pins over 320 ps at SS         350              0                0
Mean clock arrival at SS            388.6 ps         298.3 ps
Register skew                       158.7 ps         82.6 ps
Static IR drop                      1.70%            1.51%            2%
Power on the workload (TT)          75.3 mW          76.0 mW
of it SRAM estimates                58.1 mW          58.0 mW
Placed cells                        62,392           54,400
DRC beyond the stock block          0                0
Die area                            47,865 um2       47,865 um2       47,866 um2
=================================== ================ ================ =================

The skew and slew figures are sign-off's with its own extraction. SRAM paths rest on typical-only
views and are estimates. signoff/pending is empty, and runs/signoff.csv holds signoff-3's figures.

The own checks on final-c4-17, run directly on the database: check-vt 9.7% SLVT of 54,400 cells,
check-gating 11,835 of 12,046 registers behind 1,421 clock gates, check-cells 54,400 placed cells,
check-floorplan passes (frozen die and core, 16 chains of 752 and 753 flops), and the scan shift
simulation of check-scan passes through all 16 chains (12,046 flops, the recipe's commands run by
hand on final-c4-17). make fourstate reads the RTL, which did not change, and was not run again.

ECO round (eco-c4-17)
---------------------

The ECO round of flow/eco.tcl ran on final-c4-17 with signoff-3's extraction
(build/signoff-parasitics-c5). Before repair it read setup +6.5 ps and hold +4.2 ps. It added 35
hold buffers for the 10 ps margin and rerouted 235 nets, 101 of them for stale pin contacts. Its route
took 16.8 minutes with a peak of 28.4 GB and ended with no marker (1,820, 200, 90, 8, 8, 0). The
estimate of the routed round then read +25.6 ps of setup and +3.8 ps of hold. The ECO database
(variant c5_eco) has not been judged by sign-off, because the session ended first. The release
is therefore final-c4-17, which signs off on its own. The round found nothing that sign-off
fails and only worked to the flow's margin.

Not run
-------

- ``make signoff`` from a clean checkout with an empty build folder. The stages ran one by one
  through the same targets, and sign-off and the ECO round were started by hand with the recipe's
  commands.
- Sign-off of the ECO database, and fourstate in this pass.

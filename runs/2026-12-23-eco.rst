ECO round on signoff-2's parasitics: DRT-1231 and its cause
===========================================================

The ECO round eco-c4-16 (runs/2026-12-23-second-pass.rst) repaired final-c4-16 on signoff-2's SPEF
and then stopped in iteration 2 of its detailed route, as eco-c4-3 had::

    [ERROR DRT-1231] Pin _49460_/A does not have access point
    [INFO FLW-0915] eco: attempt 1 stopped on _49460_/A, net _16979_ rerouted

These notes give the cause, the change to flow/eco.tcl and the Makefile, and what the new round
(eco-c4-16b and eco-c4-16c) gave.

The pin and its neighbours
--------------------------

``_49460_`` is an XOR2x1_ASAP7_75t_SL at (196.128, 12.420) um, R0, and the round did not touch it.
Its master, place and orientation are the same in final-c4-16 and in the database that the new round
writes before routing, and so are the 24 logic cells within 1.5 um of it in its own row and the rows beside it. No new or resized cell
lies near it, so a cell abutting the pin, a cell at an offset that pin access had not seen, or a cell
moved by the round's detailed_placement does not apply. The router found access points for every pin
in both sessions of eco-c4-16 and in route-c4-16::

    #stdCellPinNoAp        = 0

The cause lies in the kept wire of ``_16979_``. The pin A has a vertical M1 strip at x = 196.632 to
196.650 um and an M2 bar from 196.426 to 196.655 um at y = 12.609. The wire of route-c4-16 reaches it on
M2 at its access point (196.641, 12.609) and has a segment end at x = 196.650, which is a gcell line
(gcell 345 at the 0.57 um pitch) and lies inside the M2 bar, 5 nm short of its end::

    M2 path (196641, 12609) ext 0 to (196650, 12609)
    M2 path (196650, 12609) ext 0 to (196857, 12609)

From its second iteration on, a router worker finds the pins of a net through the net's wires in its
box. Iterations 0, 1 and 2 use 7 x 7 gcell boxes that start at gcell 7k, 7k - 2 and 7k - 5. Only
iteration 2 has a box edge at gcell 345 (345 = 7 x 50 - 5). The worker east of that edge sees the wire
end on A at its edge, but none of A's access points, which all lie west of the line, and it stops with
DRT-1231. The split itself is left by route-c4-16's own iteration 2, whose workers have the same
edges. A plain route meets such a split again only from iteration 8 on, and only where markers remain, but an
ECO starts the router's sequence again from iteration 0, so its iteration 2 meets every split that the
block's own iteration 2 left, with markers all around. eco-c4-3 stopped the same way, in iteration 2, on
``u_offset_ingress.g_word[1].word[33]/SI``. SDFHx1's SI and SE pins have M2 bars as well (SE's is
1.02 um long), and SDFHx1 gives 144 of the 145 pins that the check below finds on final-c4-16.

The candidate fixes were judged on this. Placement padding around new and resized cells keeps them off
pins that they do not reach here. pin_access before detailed_route recomputes the access points that
already exist and are unchanged. A fresh session alone does not help either, since the first attempt
of eco-c4-16 already was the router's first call. The retry of eco-c4-16 destroyed _16979_'s wire and
called detailed_route again in the same session. Its log has no ``DRT-0150 Reading design`` line, so it
ran on the router's design as the failed call left it, and its iteration 0 ended with 22,012 markers,
about as many as a whole route (21,288 in route-c4-16). We did not analyse that further and removed the
retry.

The fix
-------

flow/eco.tcl now destroys, before routing, the wire of every kept net that touches one of its own pins
in two gcells. A wire point (segment end or via) counts as a contact when it lies on a pin shape of the
same layer, and a point on a gcell line counts as lying in both gcells beside it. On final-c4-16 this
adds 121 nets to the 1,667 that the repair touches; ``_16979_`` is one of them::

    [INFO FLW-0918] eco: net _16979_ touches _49460_/A in 2 gcells, rerouted
    [INFO FLW-0912] eco: 1788 nets rerouted (121 for stale pin contacts), 13 threshold swaps keep their wires

The round now runs in two sessions. ``make eco-repair`` repairs and writes 6_eco_preroute.odb (with its
SDC) into the ECO variant, and ``make eco-route`` routes from it in a session of its own, fills and
writes 6_1_fill.odb, which the flow's final report and GDS steps finish. ``make eco`` runs both. A
DRT-1231 now ends the stage with the router's error. ECO_INPUT_VARIANT (default FLOW_VARIANT),
ECO_VARIANT (default eco) and ECO_PARASITICS choose the input, the output and the parasitics. The
threshold swaps keep their wires, and unchanged cells stay locked around legalization, as before. A
round that finds nothing to repair says so (FLW-0919) and still routes and writes its variant.

Runs
----

eco-c4-16b ran ``make eco-repair`` and then ``make eco-route`` with ECO_VARIANT=ecofix, signoff-2's
SPEF and NUM_CORES=5. The repair took about four minutes and gave the figures of eco-c4-16 (48 slew
buffers, 33 clock nets split, 17 threshold swaps, 699 hold buffers, setup +10.0 ps and hold +15.0 ps
on signoff-2's parasitics before rerouting). Its route ended iteration 0 with 6,574 markers after
32.3 minutes (peak 28.7 GB) and was then ended by a SIGTERM from outside the run early in iteration 1::

    [INFO DRT-0199]   Number of violations = 6574.
    [INFO DRT-0267] cpu time = 02:38:01, elapsed time = 00:32:19, memory = 27565.33 (MB), peak = 28721.21 (MB)
    Terminated

eco-c4-16c is ``make eco-route`` again, from the same 6_eco_preroute.odb, without a new repair. It
passed iteration 2, where eco-c4-16 had stopped, and converged to no marker in iteration 6, after 77
minutes of detailed routing on 5 threads (peak 29.1 GB). The flow's final report and GDS steps then
wrote 6_final.odb and 6_final.gds of the ecofix variant, and the router's DRC report
(eco_route_drc.rpt) is empty::

    [INFO DRT-0199]   Number of violations = 798.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 9.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:11:51, elapsed time = 01:17:05, memory = 27262.99 (MB), peak = 29148.82 (MB)

We timed the routed result with sign-off's own extraction, ``signoff run --only parasitics,slack`` on
variant ecofix in an output folder of its own (slack-eco-c4-16c, 5.5 minutes). Both checks ran, and
slack fails::

    fail setup/func/SS: -0.031786 ns (at least 0), u_left_ingress.buffer_count[1]$_SDFF_PP0_/QN to
         u_left_ingress.lf_tready$_SDFF_PP0_/D; 3 of 25672 endpoints miss, by 0.03917 ns in all
    fail hold/func/FF: -0.02248 ns (at least 0), u_crossbar.g_lane[0].read_valid$_SDFF_PP0_/QN to
         u_crossbar.g_lane[0].select_point[1]$_DFF_P_/SI; 11 of 25672 endpoints miss, by 0.08948 ns in all

So the round now ends in a routed database without markers, but its timing after extraction is worse
than the block's before the round (signoff-2: setup +1.5 ps, hold -6.0 ps at FF). The repair met
+10.0 ps and +15.0 ps on the parasitics of the wires as they were, and the route then replaced far more
wire than the 1,788 nets it was given: iterations 1 and 2 rip up every net in each box that holds a
marker.

============================== ================================ ==================================
Figure                         eco-c4-16 (before)               eco-c4-16b and eco-c4-16c (after)
============================== ================================ ==================================
Nets rerouted                  1,667                            1,788 (121 for stale pin contacts)
Markers after iteration 0      4,631                            6,574
Markers after iteration 1      682                              974
Markers after iteration 2      stopped by DRT-1231              798
Markers after iterations 3-6   none                             9, 3, 3, 0
Detailed route time            49 min to the stop, 8 threads    77 min to no marker, 5 threads
Peak memory of the route       32.3 GB                          29.1 GB
Setup / hold before routing    +10.0 / +15.0 ps                 +10.0 / +15.0 ps
Setup / hold after routing     none (no database)               -31.8 ps SS / -22.5 ps FF
============================== ================================ ==================================

Setup and hold before routing are on signoff-2's parasitics for the unchanged nets. Those after
routing come from slack-eco-c4-16c. The route of eco-c4-16 ran beside signoff-2, so its time is not
comparable with the others.

What failed or was not checked
------------------------------

- eco-c4-16b's route was terminated from outside in iteration 1, so it decides nothing about DRT-1231.
- The failure was not reproduced on purpose: we did not run the route of the new database without the
  check to see it stop again. The cause rests on the geometry and the router's box offsets above, and on
  eco-c4-3 failing in the same iteration on a pin of the same kind.
- The check clears only the splits that the input database holds. A route can make such a split in one
  iteration and meet it in a later one with the same box edges, as any route of this block can.
- Block pins are not checked, and the check handles the orientations R0, MX, MY and R180 only (it stops
  with FLW-0917 on any other).
- The routed result misses setup by 31.8 ps at SS (3 endpoints) and hold by 22.5 ps at FF
  (11 endpoints) on sign-off's extraction, so it is not yet a database to sign off. A second repair
  on the new parasitics, or a route that keeps more of the old wires, is the next step; neither was run.
- Only parasitics and slack of sign-off ran on the result. The rest of sign-off, the views and the
  project's own checks were not run on it.
- Iteration 0 left more markers than in eco-c4-16 (6,574 against 4,631), most of them Recheck markers
  on M2 and M3 (1,571 against 305). We did not look into why.

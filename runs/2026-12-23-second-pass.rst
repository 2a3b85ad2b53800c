Second pass: lane stage, grid, tree leaves and repair at global route
======================================================================

These runs take the fixes that signoff-1 called for through the flow again, on 8 threads, from the
RTL of 23 December. Each section says what was changed, why, and what the run showed.

Lane L1 (synth-c4-4, cts-c4-13, grt-c4-13)
-------------------------------------------

signoff-1's worst setup path ran from the lane's subcycle counter through a decoder with 128 loads a
select into ``h = 16a + (b - a) fx``. The first change kept the select as a one-hot ring register in
four copies (commit "Lane L1: head select from a one-hot ring register"). After the tree (cts-c4-13)
setup repair met the placement estimate (+7.9 ps), but on global routing's parasitics setup repair
worked from -251.8 ps down to about -42 ps and then stalled on ``u_lane_b.stage1_top`` and
``stage1_bottom`` for over a thousand iterations (grt-c4-13, stopped by hand after 16 minutes). So the select moved into a stage of its own, L0 (commit "Lane: corner select
in a stage of its own"), which costs one cycle of latency (36 instead of 35 cycles to the first result)
and about 150 registers a lane. With it, setup repair after global routing ended at +9.4 ps
(grt-c4-16).

Port registers behind late clock gates (cts-c4-13 to cts-c4-15)
---------------------------------------------------------------

With leaves of at most 12 sinks within 20 um (CTS_CLUSTER_SIZE, CTS_CLUSTER_DIAMETER), check-clock
failed on cts-c4-13: the result merge's 65 output registers were +39.2 ps from the mean at SS. The
capture clock path showed why: the tree builder balances the clock gates' pins and had put four delay
buffers ahead of the result merge's gate, whose own tree is only two levels deep. post_cts.tcl now
moves such a gate's clock pin up past its driving buffer (at most twice, and back if it helps less
than it hurts). In cts-c4-15 it moved one gate twice, and check-clock passes: port registers -18.3 ps
from the mean at SS and +20.9 ps at FF (limit 30), insertion delay 375 ps mean at SS (308 to 440).

Hold repair after global routing (grt-c4-15, grt-c4-16)
-------------------------------------------------------

With SKIP_INCREMENTAL_REPAIR = 0 the flow repairs slew, setup and hold on the global route's
parasitics. Its global-route step sets the platform's dont-use list again, which bars the hold
buffers, and with BUFx2 alone the hold repair did not converge (grt-c4-15, stopped): 1,936 buffers
over ten minutes while the worst hold slack stayed at -42.5 ps and the total grew from -2,475 to
-2,497 ps. flow/pre_grt.tcl replaces the flow's repair helper for that step: setup as before, then
hold with the HB cells freed and at most 5% of the cells in buffers. In grt-c4-16 the worst hold
slack went from -67.9 to -19.4 ps and the total from -7,202 to -104 ps within 200 buffers.

Global route (grt-c4-16): no overflow on any layer, 697,689 um of wire, M6 the busiest layer at
25.5%, M7 at 1.5%.

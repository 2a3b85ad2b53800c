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

Detailed route and GDS (route-c4-16, final-c4-16)
-------------------------------------------------

Detailed routing of grt-c4-16 took 87.6 minutes on 8 threads (peak 30.7 GB): 21,288 markers after
iteration 0, 3,100 after iteration 1, 2,230 after 2, 65 after 3, and none from iteration 6 on. The
flow's final report and GDS merge took 8 minutes. The pictures in doc/ are of this database
(``make picture``, ``make pictures``). In the congestion picture the busiest regions are the centre of
the island (the lanes and the crossbar) and the strips south of banks 2/3 and 4/5, where the read
data enters the island; global routing had no overflow there (grt-c4-16, M6 the busiest layer at
25.5%).

Own checks on final-c4-16: check-vt 9.2% SLVT of 62,392 cells (limit 32%), check-gating 11,835 of
12,046 registers (98.2%) behind 139 clock gates, check-cells 62,392 placed cells, check-scan shifts all
16 chains (12,046 flops) on the final netlist. check-clock ran on cts-c4-15 (above); run again on
final-c4-16 with sign-off's SS parasitics (CLOCK_SPEF) it fails as sign-off does: mean insertion
388.6 ps (sign-off 388.6 ps), port registers up to +69.2 ps at ``u_result_merge.cor_tvalid``
(sign-off 69.2 ps). So the check agrees with sign-off once it reads the same parasitics, and the
gap between the tree's estimate (+20.9 ps at most) and the routed block is the estimate's.

Sign-off of the routed block (signoff-2)
----------------------------------------

``signoff run signoff/aludra_dcs.toml`` on final-c4-16, 33 minutes at ``-j 5`` beside the ECO round.
23 checks pass: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, drc, lvs, corners, parasitics, sdc, constrained,
exceptions and goals. It ends SIGNOFF FAIL::

    FAIL  ir           fail pending/*: nothing fails under the pending row aludra_dcs:ir: remove the row
    FAIL  routing      fail pending/*: nothing fails under the pending row aludra_dcs:routing: remove the row
    FAIL  record       setup_slack_ns 0.001451, hold_slack_ns -0.005974, cell_area_um2 9876.4,
                       wire_length_um 5.7927e+05, timed_endpoints 51514, bench_first_result_latency 36
                       differ from signoff-1's recorded figures
    open  slack        hold/func/FF: -0.005974 ns, u_crossbar.g_lane[0].read_bank[3] to
                       u_crossbar.g_lane[0].select[10]; 6 of 25672 endpoints miss, by 0.0164 ns in all
    open  clocks       port_skew/func/SS/clk: 0.06923 ns (at most 0.05), u_result_merge.cor_tvalid;
                       4 of 488 port registers over (TT 70.8 ps, FF 71.7 ps, 2 over each)
                       slew/func/TT: 172.59 ps (at most 60), u_row_writer.beat_row[3]/CLK; 326 of 12046 over
    open  electrical   slew/func/SS: 350 pins over; worst _73943_/A1 0.3739 ns (at most 0.32); TT 58, FF 62

The ir and routing rows of signoff/pending were removed, since both now pass: static drop 1.70% on VDD
and 1.68% on VSS (worst at the register tree's buffer clkbuf_1_1_1_clk_regs, 11.9 mV), and the
router's checker, opens, shorts, layers and die edge all clean. DRC: 0 markers beyond the 49,797
stock ones in 18 rules that the tool does not judge; LVS: every one of 63,280 nets traced, no short,
no open (ASAP7 has no device deck; the tool traces metal and vias to the cells' pins). Power on the
workload: 75.3 mW at TT, of which 58.1 mW are the SRAMs' per-macro estimates, 5.0 mW clock and
1.4 mW leakage.

Worst paths by mode and corner (signoff-2):

======= ====== ======= ========== ===============================================================
Mode    Corner Check   Slack      Path
======= ====== ======= ========== ===============================================================
func    SS     setup   +1.5 ps    ``u_lane_b.issue_entry`` to ``u_lane_b.committed[3]``
func    SS     hold    +11.5 ps   ``u_address_a.next_terms[146]`` to ``u_row_writer.beat_column[2]``
func    FF     setup   +220.4 ps  ``lf_tvalid`` to ``clone_1_u_left_ingress.u_gate_port.u_icg``
func    FF     hold    -6.0 ps    ``u_crossbar.g_lane[0].read_bank[3]`` to ``u_crossbar.g_lane[0].select[10]``
shift   SS     setup   +5,443 ps  ``lf_tvalid`` to ``clone_1_u_left_ingress.u_gate_port.u_icg``
shift   SS     hold    +11.5 ps   as func SS
shift   FF     setup   +5,620 ps  as func FF
shift   FF     hold    -6.0 ps    as func FF
======= ====== ======= ========== ===============================================================

Against signoff-1, setup went from -67.8 to +1.5 ps and hold from -39.1 to -6.0 ps. The clock-pin
slew got worse (149 to 173 ps, 165 to 326 pins): the smaller leaves did not help, because the
worst pins now sit behind long routed wires on the register tree and the crossbar and bank capture
trees, which the tree's M5 wire model takes for far shorter than they route. The corner seems
to matter little on these wires: the ECO round read 175 ps at SS on the row writer's position leaf,
where sign-off reads 172.6 ps at TT on u_row_writer.beat_row[3]. Which data nets carry the 350 slow
pins, and why the global-route repair passed them, was not analysed; on signoff-2's parasitics the
ECO round's repair_design found 53 nets over the limit and buffered them.

Hand-off views (views-c4-16)
----------------------------

The recipe of ``make views`` ran by hand on final-c4-16 (base variant, before the ECO round), since
its target waits for the ECO stage: the SDC without ``set_driving_cell``, then flow/views.tcl once with
the slow corner alone and once with the fast corner alone, and the GDS, netlist, SPEF and SDC copied.
The two Liberty views differ as they should: ``cor_tvalid``'s clock-to-output at the smallest load is
641 ps in the SS view and 404 ps in the FF view. The views are in build/views and are not committed.

ECO round on signoff-2's parasitics (eco-c4-16)
-----------------------------------------------

flow/eco.tcl ran on final-c4-16 with the SPEF of ``signoff run --only parasitics`` (the same extraction
as signoff-2). Its timing before repair matched sign-off's: setup +1.45 ps, hold -5.97 ps. Before
rerouting it reached:

- repair_design: 53 slew violations on signoff-2's parasitics, 48 buffers inserted;
- clock nets: 33 split (register clock pins from 76 to 175 ps at SS, buffer inputs up to 320 ps);
- setup repair: +10.0 ps with 17 threshold swaps; hold repair: +15.0 ps with 699 HB buffers;
- 1,667 nets to reroute, 13 threshold swaps keeping their wires.

The first try stopped at once, because the ECO passed the router's end iteration to ``tee`` as
unsubstituted text (STA-0574); the fix is in flow/eco.tcl. In the second try detailed routing left
4,631 markers after iteration 0 and 682 after iteration 1 (about 25 minutes each on 8 threads beside
signoff-2), then stopped in iteration 2 on a pin without access point, as eco-c4-3 had::

    [ERROR DRT-1231] Pin _49460_/A does not have access point
    [INFO FLW-0915] eco: attempt 1 stopped on _49460_/A, net _16979_ rerouted

The retry destroyed that net's wires too and started detailed routing again.

The retry did not converge either: its iteration 0 left 22,012 markers, against 4,631 in the first
attempt, so the round was stopped by hand at the start of the retry's iteration 1 (eco-c4-16 gives no
ECO database). Why the retry's first iteration left five times the markers was not analysed. The
retry as written starts the detailed route again from its first iteration in the same session, which
took 45 minutes to reach the failing iteration; two other ways remain untried: write the database
before routing and rerun from it with the named nets destroyed, or keep new cells away from the pins
that DRT-1231 names (placement padding around new and resized cells before legalization).

Recorded sign-off run (signoff-2b)
----------------------------------

With the ir and routing rows gone from signoff/pending, the whole run was repeated on final-c4-16 with
``--record`` (30 minutes at ``-j 7``, beside the ECO's retry for its first 25 minutes). Every figure
equals signoff-2's but the RTL simulation's run time (9.6 against 7.9 s), and the run ends SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical
stay open under their pending rows with signoff-2's figures. runs/signoff.csv now holds its figures.

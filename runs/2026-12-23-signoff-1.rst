First sign-off run
==================

Run signoff-1 is the whole ``signoff run signoff/aludra_dcs.toml --record`` on final-c4-3, the first
routed database (place-c4-3, cts-c4-3, grt-c4-3, route-c4-3), before any ECO round. It took 21 minutes
on 8 cores. 23 checks passed, among them bench, gate simulation, coverage, mutants, equivalence, the
RTL comparison, structure, crossings, placement, macros, grid, power, DRC, LVS, the constraint checks
and the throughput goal. Five failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 196 pins over; worst g_bank[2].u_bank.u_capture_gate.u_icg/ENA 0.6288 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.06782 ns (at least 0), u_lane_a.subcycle[1]$_SDFF_PP0_/QN to u_lane_a.stage1_top[11]$_DFF_P_/D; 120 of 24945 endpoints miss
            fail hold/func/FF: -0.039096 ns (at least 0), u_lane_a.stage1_chunk[1]$_DFF_P_/QN to u_lane_a.stage2_chunk[1]$_DFF_P_/D; 137 of 24945 endpoints miss
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.064976 ns (at most 0.05), g_bank[7].u_bank.read_data[9]$_DFF_P_/CLK at 0.4593, mean 0.3943; 126 of 489 port registers over
            fail slew/func/TT: 149.34 ps (at most 60), u_lane_a.stage2_left[26]$_DFF_P_/CLK; 165 of 11684 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.2806 % (at most 2), 30 mV at u_offset_ingress.u_queue.u_macro (426.428, 97.2)
            fail drop/VSS: 4.6159 % (at most 2), 32.3 mV at u_offset_ingress.u_queue.u_macro (426.428, 96.816)
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M2: 1 ... _01680_ and inst:g_bank[4].u_bank.u_sram.u_macro at 262.974 40.275 um

Main figures (runs/signoff.csv):

=============================== ================= ===============================
Figure                          Value             Target
=============================== ================= ===============================
setup slack, func SS            -67.8 ps          0
hold slack, worst (func FF)     -39.1 ps          0
port-register skew, SS          65.0 ps           50
clock slew at TT                149 ps            60
clock latency, SS mean          394 ps
power, workload                 74.6 mW           (58.0 mW of it macros)
static IR drop                  4.62% (VSS)       2%
placed cells                    61,244            about 50,000
utilization                     49.3%
throughput at 8 channels        0.50 points/cycle 0.4
=============================== ================= ===============================

Diagnosis
---------

- Setup. The worst paths start at the lane's subcycle counter, which fans out to 88 loads through a
  buffer tree before the channel select and the ``h = 16a + (b - a) fx`` step of L1. The path takes
  840 ps of data after a 425 ps clock arrival. The ECO round resizes on sign-off's parasitics; if that
  is not enough, the select moves into a stage of its own in the RTL.
- Hold. The misses are short lane and bank-capture paths, functional and scan, at every corner. The
  tree's repair used estimated parasitics; the ECO round repairs on the extracted ones.
- Electrical. The long transitions are on the enables and test enables of the bank clock gates, which
  ``scan_en`` and the capture enable reach over the whole row of banks. ``repair_design`` in the ECO
  round buffers them.
- Clocks. The register tree waits behind a chain of twelve BUFx12f delay buffers to meet the gated
  branches, and after routing the banks' capture registers arrive 65 ps after the mean. The clock-pin
  slew of 149 ps is on the lanes' gated nets, which the tree left unbuffered under their clock gates.
  Both need the tree itself reworked (next pass).
- IR drop. The drop peaks at the offset queue in the north-east corner, the farthest point from the
  straps' ends, with 58 mW of macro power in the estimate. The M8 and M9 straps' pitch and width have not
  been set from IR analysis yet.
- Routing. One M2 spacing marker remains beside bank 4, which the ECO round reroutes.

The macro power is an estimate: the SRAMs have typical Liberty only, and sign-off adds the
specification's per-macro figures.

Worst paths by mode and corner
------------------------------

======= ====== ======= ========== ======================================================================
Mode    Corner Check   Slack      Path
======= ====== ======= ========== ======================================================================
func    SS     setup   -67.8 ps   ``u_lane_a.subcycle[1]`` to ``u_lane_a.stage1_top[11]``
func    SS     hold    -22.0 ps   ``u_lane_a.stage1_chunk[2]`` to ``g_bank[2].u_bank.read_data[13]/SI``
func    FF     setup   +270.8 ps  ``lf_tvalid`` to ``u_left_ingress.lf_tready``
func    FF     hold    -39.1 ps   ``u_lane_a.stage1_chunk[1]`` to ``u_lane_a.stage2_chunk[1]``
shift   SS     setup   +5,469.7 ps ``lf_tvalid`` to ``u_left_ingress.lf_tready``
shift   SS     hold    -22.0 ps   as func SS
shift   FF     setup   +5,670.8 ps as func FF
shift   FF     hold    -39.1 ps   as func FF
======= ====== ======= ========== ======================================================================

Global routing of the same database (grt-c4-3) had no overflow on any layer, with 652,161 um of wire
and M6 the busiest layer at 25.3%. The router's DRC left the one marker above. The kit deck (drc)
found no marker beyond the stock ones (35,841 stock markers counted), and lvs traced every pin.

ECO round (eco-c4-3, failed)
----------------------------

flow/eco.tcl ran on final-c4-3 with signoff-1's own SPEF. Its timing before repair matched sign-off's
exactly (-67.82 ps setup, -39.10 ps hold), and before rerouting it reached::

    [INFO RSZ-0038] Inserted 45 buffers in 38 nets.
        final |       0 |     655 |        2 |     22 |   150 |    +0.0% |  -11.390 |      -26.0 |      -15.8 |      5 | u_lane_a.stage1_top\[11\]$_DFF_P_/D
        final |       0 |     634 |            0 |    +0.3% |  10.002 |   0.000 | g_bank[4].u_bank.staged_data[42]$_DFF_P_/SI
    [INFO FLW-0912] eco: 2738 nets rerouted

The resizer swapped 551 cells to a faster threshold and upsized 104. Its detailed route replaces the
wires of 2,738 nets, which takes about as long as the first route: 4,225 markers after iteration 0 and
744 after iteration 1, at about 25 minutes an iteration on 6 threads. In iteration 2 the router
stopped on a pin that it could not reach, so the round gave no routed database::

    [ERROR DRT-1231] Pin u_offset_ingress.g_word\[1\].word\[33\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 110 DRT-1231

The next round should keep the threshold swaps, which need no new routing, out of the set of touched
nets, so that only the new buffers and resized cells are rerouted, and it should destroy the wires of
the nets on a pin that DRT-1231 names and route again, as the tool notes for this failure advise.

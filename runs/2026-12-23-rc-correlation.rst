RC correlation: flow estimates against sign-off's extraction
============================================================

Sign-off found 350 data pins over the 320 ps slew limit at SS on final-c4-16 (signoff-2), although the
repair at global route (grt-c4-16) had left no data pin over it. We compared the flow's parasitic estimates with
sign-off's extraction net by net, to find the cause of those pins and to give the clock tree measured
wire figures. No flow file was changed. The estimates used flow/parasitics.tcl as committed, with
``set_wire_rc -clock -layer M5``.

What was run
------------

- Estimates: OpenROAD sessions on grt-c4-16's 5_1_grt.odb with its SDC and flow/parasitics.tcl.
  ``estimate_parasitics -global_routing`` and ``-placement`` each wrote a SPEF (``-spef_file``). The
  placement estimate was also run on cts-c4-15's 4_cts.odb.
- Extraction: final-c4-16's 6_final.odb with signoff-2's SS SPEF (OpenRCX with the platform's
  rcx_patterns.rules). Sign-off uses the same file for FF.
- Every session read sign-off's own SS or FF Liberty lists, so that only the parasitics differ.
- Per net we took wire R and C from each SPEF, and the Elmore delay to the far pin (coupling grounded,
  pin capacitance from the SS Liberty). The timer gave the slew at every pin. Routed length per layer
  and vias per cut layer came from 6_final.def, and the global router's length per layer from
  ``report_wire_length -global_route -verbose``. Per-layer R and C of the extraction come from a
  least-squares fit of each net's extracted R and C on those lengths and via counts.
- Endpoint slack was taken at SS (setup) and FF (hold) on each set of parasitics.
- The sample has 303 data nets, up to 60 in each routed-length bin (0-10, 10-25, 25-50, 50-100 and
  100-200 um, plus the 3 nets over 200 um). The fits and sums use every data net (48,383) and every
  clock net (1,995).

The scratch scripts and their outputs are kept outside the repository (/var/cache/aludra-dcs/rc). The
session on sign-off's SPEF reproduces signoff-2, with the same 350 pins (the last line is from the FF
session)::

    _73943_/A1                            320.00  373.92  -53.92 (VIOLATED)
    worst slack max 1.45
    worst slack min -5.97

On grt-c4-16's own estimate only four pins are over the limit. All four are clock buffer inputs, which
repair_design does not touch::

    clkbuf_leaf_8_clk_regs/A              320.00  355.73  -35.73 (VIOLATED)
    clkbuf_leaf_7_clk_regs/A              320.00  352.53  -32.53 (VIOLATED)

Per layer
---------

The table gives r in ohm/um, c in fF/um, and the Elmore delay of an unloaded 100 um line
(0.5 r c L\ :sup:`2`) in ps. The flow columns are the set_layer_rc values of the global-route estimate.
The extracted columns are the fits on final-c4-16 with signoff-2's SPEF. R fits within 0.2% rms. C fits
only within 36% rms on data nets and 23% on clock nets, because coupling depends on the neighbours, so
C per layer is an average.

===== ===================== ===================== ============== ===================== ==============
Layer Flow r / c / delay    Data r / c / delay    Data ratio     Clock r / c / delay   Clock ratio
                                                  (delay)                              (delay)
===== ===================== ===================== ============== ===================== ==============
M2    46.2 / 0.185 / 42.7   29.7 / 0.158 / 23.4   0.55           29.7 / 0.156 / 23.2   0.54
M3    36.3 / 0.154 / 28.0   31.3 / 0.137 / 21.4   0.76           31.3 / 0.172 / 26.9   0.96
M4    20.3 / 0.189 / 19.2   18.0 / 0.175 / 15.8   0.82           18.0 / 0.143 / 12.9   0.67
M5    19.3 / 0.172 / 16.6   19.0 / 0.166 / 15.8   0.95           19.0 / 0.169 / 16.0   0.96
M6    11.9 / 0.176 / 10.4   11.9 / 0.174 / 10.3   0.99           11.9 / 0.155 / 9.2    0.88
M7    12.5 / 0.147 / 9.2    12.5 / 0.172 / 10.7   1.16           12.5 / 0.242 / 15.1   1.64
===== ===================== ===================== ============== ===================== ==============

The r ratios for data nets are 0.64, 0.86, 0.89, 0.98, 1.00 and 1.00 from M2 to M7. The c ratios are
0.85, 0.89, 0.92, 0.97, 0.99 and 1.17. The clock M7 figure rests on 304 um of wire. The extracted via
resistance per cut is 17.6 ohm on V1 to V3, 12.2 on V4 and V5 and 8.7 on V6. The placement estimate
uses one value for all layers: data wire gets the platform's signal average (32.3 ohm/um, 0.173 fF/um,
28.0 ps per 100 um) and trunk clock wire gets M5 (16.6 ps per 100 um).

Per net
-------

The table gives sign-off over estimate (signoff-2's SPEF on final-c4-16 over the estimates on grt-c4-16),
as medians per net. Data nets are the sample, by routed length. Clock nets are all leaf nets (1,343) and all trunk nets (496) with over 0.2 fF of wire.

============== ==== ============================== ==============================
Nets           n    Global route: C, R,            Placement: C, R,
                    Elmore, far-pin slew           Elmore, far-pin slew
============== ==== ============================== ==============================
data 0-10 um   60   0.60, 0.66, 0.79, 0.94         0.93, 1.69, 1.60, 1.00
data 10-25     60   0.98, 0.90, 0.91, 0.99         1.07, 1.30, 1.05, 1.02
data 25-50     60   1.03, 0.91, 0.91, 1.02         1.15, 0.96, 0.82, 1.10
data 50-100    60   1.09, 0.94, 0.95, 1.07         1.19, 0.95, 0.85, 1.13
data 100-200   60   1.04, 0.97, 0.85, 1.09         1.35, 1.02, 1.09, 1.19
data over 200  3    1.06, 0.98, 0.97, 1.07         1.60, 1.14, 1.27, 1.42
data, sample   303  0.99, 0.92, 0.89, 1.01         1.12, 1.20, 1.09, 1.06
clock leaf     1343 0.83, 0.81, 0.73, 0.94         0.99, 1.61, 1.44, 1.03
clock trunk    496  0.67, 0.83, 0.78, 0.93         0.80, 1.03, 0.94, 0.98
============== ==== ============================== ==============================

Summed over all 48,383 data nets, sign-off over estimate is 0.93 for C and 0.85 for R on the global
route, and 1.14 and 1.25 on placement. The global router's length (624,163 um) is 1.19 times the routed
length (523,334 um). Nearly half of the excess (45,356 um) is on nets under 10 um, whose routed length
is 0.61 times the router's (sample median). Extracted C per routed um rises with net length, from 0.166 fF/um under 10 um to 0.183 from
100 to 200 um, and coupling makes up 58% of the block's extracted data C.

Clock wire
----------

The clock figures for the tree work are in /var/cache/aludra-dcs/rc/clock_rc.txt. The main ones are
below: routed length and layers of final-c4-16 (global route of grt-c4-16 in parentheses), and R and C
from signoff-2's extraction.

=============== ========= ================= ============= ================= =====================
Clock nets      Nets      Routed on M2/M3   Routed um     Extracted r / c   Delay per 100 um
                          (global route)                  per routed um
=============== ========= ================= ============= ================= =====================
leaf            1,351     71% (77%)         34,425        50.3 / 0.169      42.6 ps
trunk           642       4% (0.3%)         14,816        31.1 / 0.147      22.9 ps
M5 model                                                  19.3 / 0.172      16.6 ps
=============== ========= ================= ============= ================= =====================

- Leaf nets are routed mostly on M2/M3, both in the global route (grt-c4-16) and in the routed block
  (final-c4-16), while trunk nets stay on M4-M7. This agrees with the
  router keeping the clock layer range only for clock nets without register pins. The router's rule
  itself was not read.
- The flow models the clock as M5. In the placement estimate of grt-c4-16's netlist, only the trunk nets
  get that model (wire r/c of 112 ohm/fF on all 347 trunks over 1 fF). Leaf nets get the signal average
  (186 ohm/fF on all 1,299 leaf and mixed nets). The tree builder's own use of the model was not
  measured.
- Half of a leaf net's extracted R is in vias (V1 and two V2 per register pin). Per um of the placement
  estimate's Steiner length, leaf wire extracts at 49.9 ohm/um and 0.189 fF/um, trunk wire at 21.5 ohm/um
  and 0.157 fF/um.
- Two nets of the register tree's first level, clknet_1_1_1_clk_regs (388 um) and clknet_1_0_1_clk_regs
  (302 um), each drive one register clock pin beside 11 or 12 leaf buffers. They are routed 35% and 14% on
  M2/M3. They give the leaf buffers' inputs up to 334 ps at SS (signoff-2), against 222 ps on cts-c4-15's
  placement estimate.
- Register clock pins over 75 ps at SS number 250 on signoff-2's parasitics and 253 on grt-c4-16's
  estimate. The placement estimate shows 32 on both cts-c4-15 and grt-c4-16.

Slow data pins
--------------

Each of the 350 pins is traced to the driver of its net. The step that added a driver is the first
stage database that holds its instance (synthesis, 3_3_place_gp, 3_4_place_resized, 4_cts, 5_1_grt). The
slew columns are medians over pins, in ps, at SS: signoff-2, then grt-c4-16's estimate, then its
placement estimate. Routed over half-perimeter is measured from instance origins. It is 1.27 to 1.33 on
other nets of fanout 3 or more between 10 and 100 um, and 1.66 between 100 and 200 um.

===== ====================================== ==== ==== ====== ======== ============= ============ ======== =====
Class Driver, step                           Nets Pins Fanout Routed   Layers        Slew SS      C sign-  Routed
                                                                um                   so/grt/place off/grt  /HPWL
===== ====================================== ==== ==== ====== ======== ============= ============ ======== =====
A     BUFx2, BUFx3 (place*), timing-driven   41   291  3-9    120-177  M3 to M6      330/298/166  1.14     1.80
      global placement
B     BUFx5, BUFx6f, BUFx10 (place*),        3    33   8-102  88-180   M2 to M6      326/211/140  1.04     1.63
      timing-driven global placement
C     SDFHx1 bank read-data registers,       9    24   2-5    100-130  M3 to M6      330/305/162  1.10     2.15
      synthesis
D     BUFx12f clkbuf_1_1_1_clk_regs, clock   1    2    13     388      M2 to M6      332/354/149  0.88     1.74
      tree (the mixed clock net)
===== ====================================== ==== ==== ====== ======== ============= ============ ======== =====

No slow pin is driven by a hold buffer, by a repair_timing buffer (rebuffer, split), by the global-route
repair_design (wire, load_slew) or by the ECO. final-c4-16 precedes the ECO round.

Cause. 324 of the 350 pins hang on buffers that global placement's timing-driven repair_design
inserted (3_3_place_gp log: ``[INFO RSZ-0034] Found 539 slew violations.``). It sized them on the
placement estimate, where these pins read 166 ps at the median. Of the 41 class A buffers, 38 are fed by
``g_bank[k].u_bank.read_data`` registers. They drive OAI22 cells and the next scan flop's SI, spread
over 60 to 90 um of the island. As routed, these nets run 120 to 177 um. On grt-c4-16's estimate the
same pins read 298 ps at the median, under the limit. The global-route repair_design works to the limit
itself, because SLEW_MARGIN is unset, so it passed them (``[INFO RSZ-0034] Found 75 slew violations.``,
``[INFO RSZ-0038] Inserted 111 buffers in 75 nets.``, all on other nets). Sign-off reads these pins 13%
higher (median). On these nets the extracted C is 14% over the estimate, and 62% of it is coupling,
against 47% on the median net. This is most likely because the read-data bits run side by side. R agrees
within 2%. Class C is the same wire driven straight from the bank registers. Class B is mostly
net10060, a BUFx10 with 102 loads. Its routed tree has 1.95 times the estimate's resistance from driver
to far pin, and its far pins read 327 ps at sign-off against 211 ps on the estimate.

Timing on each set of parasitics
--------------------------------

The table gives sign-off minus grt-c4-16's estimate on endpoints whose estimated slack is under 50 ps
(setup) or 30 ps (hold).

========= ========= ======= ======= ======= ======= ====================================
Check     Endpoints Median  5th pct 1st pct Worst   Worst slack, sign-off / estimate
========= ========= ======= ======= ======= ======= ====================================
setup SS  240       +29.9   +8.3    -5.8    -29.0   +1.45 / +9.44 ps
hold FF   5,526     -0.6    -5.3    -8.1    -17.5   -5.97 / -15.25 ps
========= ========= ======= ======= ======= ======= ====================================

The six hold misses of signoff-2 already fail on the estimate of the database that grt-c4-16 wrote (16
endpoints under zero, worst ``u_crossbar.g_lane[0].select[10]`` at -15.25 ps, as the flow's own report
of that step shows). The hold repair ended at +15.0 ps before the last incremental route and
legalization (``[INFO RSZ-0032] Inserted 2256 hold buffers.``), and nothing repaired hold after them.
Sign-off then reads those endpoints 4 to 11 ps better than the estimate.

Proposal
--------

The proposal is also in /var/cache/aludra-dcs/rc/proposal.txt, with its tables.

- set_layer_rc: keep M2 to M6 and set M7's capacitance to 1.72E-01. On data nets of 50 to 200 um, the
  global-route estimate is already within 3 to 8% of the extraction in R and 4 to 9% in C. Lowering M2 to
  M4 resistance to the extracted values, as the per-layer ratios alone suggest, would turn these nets' R
  from 3 to 8% pessimistic to 4 to 6% optimistic. The router's longer length offsets the higher per-um R.
- set_wire_rc -signal: -resistance 3.5E-02 -capacitance 2.05E-01, up from 3.23E-02 and 1.73E-01. This
  takes the extracted figures per Steiner um of data nets of 50 to 100 um (35.2 ohm/um, 0.208 fF/um). With
  it, the slow pins read 187 ps on the placement estimate instead of 165, still far from sign-off's 330.
  A scale per um cannot follow wire that is routed 1.6 to 2.2 times its half-perimeter.
- set_wire_rc -clock: -resistance 4.99E-02 -capacitance 1.89E-01 (leaf wire per Steiner um), for the
  tree builder. Trunk wire is then modelled about 2.3 times too resistive. The alternative is to keep M5
  and give leaf nets the M4-M7 range, which was not tried.
- SLEW_MARGIN = 15, so that repair_design works to 272 ps. The flow passes it to repair_design at
  placement and at global route. On grt-c4-16's estimate this catches 325 of the 350 slow pins, for 752
  pins to repair. A 10% margin catches 238 for 391 pins, and 20% catches 326 for 1,172. net10060 would
  need 35% (4,387 pins) and is left to the ECO round.
- HOLD_SLACK_MARGIN stays at 15 ps and SETUP_SLACK_MARGIN at 10. Only 2 of 5,526 endpoints fall beyond
  -15 ps. The fix for the hold misses is to check hold again on the written database after the last
  incremental route. A 20 ps margin would put 3,132 endpoints under it instead of 48.

Not checked
-----------

- TT was not timed, and CAP_MARGIN was not measured.
- The tree builder's use of set_wire_rc -clock, and the effect of the proposed values on a new tree or
  on the global-route repair, were not run. Only the placement estimate of grt-c4-16 was re-estimated
  with the proposed models (95 register clock pins over 75 ps at SS instead of 32, against 250 at
  sign-off).
- The slews of the global-route repair were read on the final grt-c4-16 database, after hold repair and
  the last incremental route, not at the moment repair_design judged them.
- The per-layer split of the estimates was not read from their segments. The flow columns are the
  set_layer_rc values, and the global router's lengths come from its report.
- Half-perimeters use instance origins, not pin shapes. The extracted C per layer is a fit with 23 to
  36% rms residual. The Elmore figures ground the coupling capacitance.
- Only signoff-2's SS SPEF was read. Its FF file is the same extraction (checked), and the TT file was
  not compared. 4_cts.odb was used only for the clock figures.

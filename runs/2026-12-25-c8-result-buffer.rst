Eight-channel derivative: four-pixel result buffers, SRAM check derate and slew margin
=====================================================================================

Three faults of the derivative were mended together, so that it is laid out once more (c8-route-3,
commit e003f60). Releases 1.0 and 1.1 keep their frozen RTL and layout.

Rate
----

At eight channels with no bank conflicts and ``cor_tready`` high, the derivative made 0.4831 points a
cycle, not 0.5. Each lane's result buffer held two pixels (``DEPTH = 2 * POINTS``), and a point's last
chunk issued only while fewer than 16 points were committed. Results leave as 4n and 4n+1 from lane A,
then 4n+2 and 4n+3 from lane B, so lane B held both its pixels until lane A's second pixel had left, and
the first point of its next pixel found the buffer full. The lanes stall together, so lane A stopped
too, for a few cycles in every four pixels. At four channels a point takes eight cycles, and lane A's
pixel has left in time.

derivative/c8/rtl_result_depth.patch gives each lane four pixels (32 points) at more than four
channels, with the pointers and the commit count one bit wider. The locked bench cannot take a new
run, so tests/peak_rate holds a top-level bench beside it: W = 256 and H = 12 and then a 16 x 4 frame,
disparity 3 and whole-pixel offsets on every pixel, so that pixels x and x+2 read complementary banks,
``rf_`` every cycle or on 30% of cycles, ``cor_tready`` high. It measures rows 4 to 7 and needs 0.495
points a cycle, every result value, every frame mark and every input beat taken.
``make c8-peak-rate-unmended`` builds the copy without the patch and passes only when the bench fails
there on the rate alone.

================================== ====================== ====================== =======================
Run                                Without the patch      With the patch         Run names
================================== ====================== ====================== =======================
Peak bench, ``rf_`` every cycle    0.4830                 0.5000                 peak-rate-unmended-1,
                                                                                 peak-rate-1
Peak bench, ``rf_`` on 30%         0.4825                 0.5000
Peak bench, W = 16, zero offsets   0.4848 and 0.4839      0.5000 and 0.5000
Locked bench, workload             0.4793 (signoff-c8-1)  0.4989                 signoff-c8-bench-2
16 channels, workload              0.7534                 0.8165                 c16-bench-1
16 channels, locked peak run       0.8136                 0.9446                 c16-bench-1
================================== ====================== ====================== =======================

c16-bench-1 ran outside make, on scratch copies of the sources with ``CHANNELS_PER_CYCLE`` set to 16,
under Verilator. The same set-up at eight channels without the patch gave 0.4793 and 0.4840, the
recorded figures. At 16 channels the peak-rate bench's limit, scaled to 0.99, cannot be met because row
writes take lane cycles there, so that bench runs only at eight channels in make test.

SRAM setup and hold checks
--------------------------

The SDC derated the three SRAM cells with ``set_timing_derate -cell_delay``, which OpenSTA applies to
delay arcs only. The library's setup and hold checks at the SRAM pins (50 ps) carried no derate,
though the plan and the integration notes said that they carried 10%. The derivative's SDC now adds
``-cell_check`` derates on the same cells, ``-late 1.10`` for setup and ``-early 1.10`` for hold, and
the hand-off SDC carries them too (flow/handoff_sdc.tcl now lets the SDC ask for ``current_design``).
1.0 and 1.1 keep their layout, so their checks stay underated, and the documents say so.

``make sram-checks`` (scripts/report_sram_checks.tcl) reads the ECO round's layout with sign-off's
SPEF at SS and FF, in each mode, and gives the worst setup and hold slack at the SRAM inputs, as the
SDC derates them and with 10% on the checks. On 1.0's layout, rebuilt from a clean checkout in
release-4-r1 (netlist and DEF hash as release-2's), it gave (sram-r4-10)::

    SRAM func   sdc   slow  setup     95.8 ps  g_bank[3].u_bank.u_sram.u_macro/addr_in[6]
    SRAM func   sdc   fast  hold       4.2 ps  g_bank[0].u_bank.u_sram.u_macro/wd_in[111]
    SRAM func   10pct slow  setup     90.8 ps  g_bank[3].u_bank.u_sram.u_macro/addr_in[6]
    SRAM func   10pct fast  hold      -0.8 ps  g_bank[0].u_bank.u_sram.u_macro/wd_in[111]

Shift mode gives the same hold figures, and 1.1's layout from the same run gives the same four
figures (sram-r4-11). With the derate 1.0 would miss hold at bank 0's write data by
0.8 ps, which is why the derate is restored on the derivative alone, whose layout is new.

On the derivative's new layout (c8-route-3, below) with the derate in its SDC, ``make c8-sram-checks``
(c8-sram-3) gave +53.6 ps of setup at SS (bank 0's ``addr_in[3]``) and +10.0 ps of hold at FF (bank 1's
``wd_in[85]``), both with the 10% on the checks, in both modes.

Slew margin
-----------

flow/config_c8.mk sets ``SLEW_MARGIN = 20``, but flow/pre_grt.tcl set 15% for every configuration
before the global route's repair, and the enable-net repair in flow/pre_cts.tcl ran with no margin. Now
flow/pre_grt.tcl sets 15% only where the configuration sets no margin, and the enable-net repair takes
the configuration's margin, so the derivative's three repairs before routing aim 20% under the limit.
1.0 sets no margin and runs the same commands as before: its rebuild in release-4-r1 gave a netlist and
DEF that hash as release-2's (``08f06557...``, ``ddb722d4...``). In c8-route-3 the enable-net repair
after the gates were split found 129 slew and 7 capacitance violations and inserted 388 buffers.

Layout c8-route-3
-----------------

c8-route-3 is the derivative's flow from synthesis at commit e003f60 and ``NUM_CORES=8``, with the
outline, grid and tree settings of c8-route-2 (``make c8-grt``, then ``make c8-signoff-round``, whose
views step stopped on the hand-off SDC writer's missing ``current_design``; the views were then
written with the fix, and sign-off ran by hand with ``--record``, signoff-c8-4).

============================== ===========================================================================
Step                           Result
============================== ===========================================================================
synthesis                      16,036 flip-flops (13,950 before)
floorplan                      frozen die 457.110 x 114.480 um; 48.7% of the core (46% target)
tree                           163 gates split into 2,332 (at most 12 registers each), 438 leaf buffers,
                               3,472 dummy loads, 50 repeaters; port registers -38.0 to +37.4 ps of the
                               mean on the placement estimate
global route                   no overflow; setup repaired to its 10 ps margin, hold to +10.0 ps and
                               +1.2 ps after the incremental route, then repaired once more; 22 min
detailed route                 0 violations after 63 min, 36.5 GB peak
ECO round                      on sign-off's SPEF: setup -57.7 ps, hold -8.4 ps, 113 slew violations,
                               9 clock nets to split; 1 buffer, 11 resized, 135 hold buffers, 466 nets
                               rerouted; 0 router violations
============================== ===========================================================================

signoff-c8-4 (SIGNOFF FAIL, 26 checks passed) passed the bench (0.4989 points a cycle), coverage,
mutants, equivalence, gate-level simulation, DRC, LVS, routing, IR, power and the constraint checks.
Against signoff-c8-2 the sign-off's own figures moved from 64,892 to 72,067 synthesized cells, from
11,338 to 13,013 um2 of cells, from 681.0 to 768.8 mm of wire and from 88.4 to 93.2 mW on the
workload. It failed three checks::

    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 95 pins over; worst u_left_ingress.buffer_count[1]$_SDFF_PP0_/D 0.854 ns (at most 0.32), wire17921/Y 0.8409 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst wire17921/Y 36.04 fF (at most 23.04)
        fail slew/func/FF: 105 pins over; worst u_lane_a.g_result_entry[24].u_entry_gate.u_icg_14/SE 0.4296 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.30499 ns (at least 0), u_left_ingress.buffer_count[1]$_SDFF_PP0_/QN to u_left_ingress.buffer_count[1]$_SDFF_PP0_/D; 1 of 35845 endpoints miss
        fail hold/func/FF: -0.038275 ns (at least 0), u_address_b.request[11]$_DFF_P_/QN to u_lane_a.g_result_entry[30].entry_word[40]$_DFF_P_/SI; 2 of 35845 endpoints miss
    FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 102.59 ps (at most 60), g_bank[6].u_bank.read_data[14]$_DFF_P_/CLK; 3 of 16036 pins over

We read the database (c8_eco) for the causes:

- 103 of the 106 pins in sign-off's FF slew report are the test-enable pins of the result entries' gate copies
  (``u_entry_gate.u_icg_N/SE``), 52 in lane a and 51 in lane b. BUFx24 buffers from placement repair
  drive 75 to 98 of these pins each (``place13694``, ``load_slew14226``, ``load_slew14224``, in boxes
  of about 8 x 8 um). The repairs before routing aimed at 256 ps on their estimates, and the ECO
  round, which repairs on the incremental global route, found only 3 slew violations where sign-off's
  SPEF had 113. An OpenSTA session on c8_eco with sign-off's FF SPEF (flow mode, where ``scan_en`` is
  free; se-trace-1) traced the worst pin from the ``scan_en`` port: the transition is 20.3 ps at the
  output of ``load_slew14226`` (BUFx24, 97 pins, 84.7 fF), and the net's routed wire adds 143.0 ps of
  delay and brings it to 429.6 ps at ``u_lane_a.g_result_entry[24].u_entry_gate.u_icg_14/SE``. The
  misses are therefore in the wire of large test-enable nets, not in their drivers::

        74   82.2   17.3   48.3 1010.8 v place13694/Y (BUFx24_ASAP7_75t_R)
        97   84.7   20.3  107.1 1117.9 v load_slew14226/Y (BUFx24_ASAP7_75t_R)
                   429.6  143.0 1261.0 v u_lane_a.g_result_entry[24].u_entry_gate.u_icg_14/SE (ICGx3_ASAP7_75t_L)
- The worst slew, setup and capacitance misses share one net. The ECO round's hold repair put an HB1
  hold buffer (``wire17921``) on ``u_left_ingress.buffer_count[1]``'s feedback, and legalization
  placed it at (38.65, 6.95) um, where it drives 36.0 fF.
- The hold misses are on scan inputs of result entries (``u_lane_a.g_result_entry[30].entry_word[40]``
  from ``u_address_b.request[11]``). We did not read their clock paths.
- The own checks failed the port registers at +35.2 ps against 30 after the tree
  (``u_left_ingress.port_data[98]``), and the floorplan check failed the utilization, 48.7% against
  46% within 1 point. The netlist's cells grew from 10,353 um2 (c8-place-3) to 11,558 um2. At 46% the
  floorplan script sizes a die of 469.206 x 117.180 um (54,982 um2), and the derivative's locked
  die-area goal is 52,331 um2, so the outline cannot follow the netlist.
- The clock-pin slew misses sit on bank 6's read registers, behind one of the nine clock nets that
  the ECO round split.

The derivative at this commit is therefore not signed off, and each miss is listed in
signoff/pending. runs/2026-12-25-c8-route-3.png is the routed layout of the ECO round (c8_eco).
Release 2.0's derivative (commit 4a8cdd0, views/c8) stays the signed-off one.

What was not done
-----------------

No second layout with a fix ran in this record. A second ECO round on signoff-c8-4's parasitics
(variant ``c8_eco2``, c8-eco2-3) read setup -305.0 ps, hold -38.3 ps and 115 slew and 1 capacitance
violations on that SPEF, but its repair on the incremental global route found only 4 slew violations
(3 buffers), then repaired 6 setup endpoints and 86 hold endpoints. It routed with 0 violations.
Sign-off's timing and electrical checks on it (``--only parasitics,slack,electrical,clocks``,
signoff-c8-eco2) met hold (+8.9 ps) and capacitance, but left the test-enable slews (85 pins at SS,
103 at FF, worst 0.430 ns), the three clock pins (102.6 ps at TT) and setup at -224.4 ps on
``u_left_ingress.buffer_count[1]``. That path (bc-trace-1, SS) leaves the left ingress through eight
buffers and twelve gates and comes back through two HB1 hold buffers from the ECO rounds, each on about
13 to 15 fF of wire::

         1    4.0   35.3   49.2 1205.3 ^ wire17921/Y (BUFx2_ASAP7_75t_R)
         1   12.4  231.6  119.9 1325.2 ^ wire18059/Y (HB1xp67_ASAP7_75t_L)
         1   14.6  336.4  217.8 1543.0 ^ wire18058/Y (HB1xp67_ASAP7_75t_R)
                   337.4   11.2 1554.2 ^ u_left_ingress.buffer_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

An ECO round that repairs on its own estimate therefore reaches neither the test-enable misses nor
hold buffers that legalization has moved onto long wire.

The next layout needs, at least: a fanout limit on the derivative's test-enable nets before routing,
so that no net carries about 100 pins through routed wire; hold buffers that legalization cannot move
far from their loads in the ECO round; and an outline decision, since 46% and the locked die area
cannot both hold with four-pixel result buffers.

The first of these is in the flow now. flow/config_c8.mk sets ``REPAIR_MAX_FANOUT = 24``, and
flow/pre_cts.tcl sets that limit before the enable-net repair, so the limit also stands in the later
stages' SDC. c8-cts-4 ran the derivative to the tree with it: the repair found 928 fanout violations
and inserted 2,383 buffers in 1,018 nets (+0.8% area, 388 buffers without the limit), and the 325
test-enable nets of the gates carry at most 24 loads each. After the tree's repair setup was +8.7 ps
and hold -3.5 ps before the global route's repair, as c8-route-3's +7.8 and -3.5 ps. It has not been
routed. The limit applies to every net, not only the test-enable nets, and the same netlist's global
route (c8-grt-4, stopped unfinished at the session's end) was still repairing setup after 1,906
iterations at -45.0 ps on 307 endpoints, where c8-route-3's repair ended at its +10 ps margin. A limit
on the test-enable nets alone is the next thing to try.

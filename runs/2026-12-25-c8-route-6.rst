Eight-channel derivative: result buffers of 18 points, and the layout c8-route-6
================================================================================

The four-pixel result buffers (32 points a lane) filled 48.7% of the derivative's locked core at
floorplan, against 46% within one point (c8-checks-5). This record covers the shallower buffer and the
layout that followed, c8-route-6: one ``make signoff-derivative`` on commit b20e450 at 8 threads, from
the derivative's synthesis to its recorded sign-off run and own checks. Releases 1.0 and 1.1 keep their
frozen RTL and layout.

Result buffer depth
-------------------

Results leave in the order of the pixel pairs, so a lane holds both pixels of its pair until the other
lane's pair has left, and then needs room only for the first points of its next pixel while the other
lane's last points leave. Trials on scratch copies of the derivative's sources with the depth set by
hand, on the locked bench (``signoff run --only design,bench``) and on the peak-rate bench
(tests/peak_rate/run.sh), gave (depth-trials-1, c16-bench-2):

========================== =============== ====================== ================= =================
Channels, points a lane    Workload        Peak bench, ``rf_``    Locked peak run   Runs
                                           every cycle and 30%
========================== =============== ====================== ================= =================
8, 17                      0.4985          0.5000, 0.5000                           depth-trials-1
8, 18                      0.4989          0.5000, 0.5000         0.4996            depth-trials-1,
                                                                                    signoff-c8-bench-3
8, 32 (c8-route-5)         0.4989          0.5000, 0.5000         0.4996            signoff-c8-bench-2,
                                                                                    peak-rate-1
16, 18                     0.8123          0.8609, 0.8710         0.9019            c16-bench-2
16, 19, 20 and 32          0.8165          0.8881, 0.8878         0.9446            c16-bench-2
========================== =============== ====================== ================= =================

At eight channels 18 points give every figure of 32, in the same 43,135 workload cycles, and 17 lose
a little. At sixteen 19 points give every figure of 32. derivative/c8/rtl_result_depth.patch therefore
sets ``DEPTH = 2 * POINTS + 2`` at eight channels and ``+ 3`` at sixteen, where a lane makes its points
twice as fast, and leaves 16 at four. The depth is no power of two, so each pointer is an index that
wraps at ``DEPTH - 1`` and a wrap bit that tells full from empty. The commit limit on the issue stage
is ``DEPTH`` as before.

At sixteen channels the locked bench's heights run fails on a gap of 1,326 cycles between frames, at
cycle 193,779, with 19, 20 and 32 points alike (c16-bench-2); the other eleven runs pass there. Sixteen
channels is not built, and this was not pursued.

A first trial at 20 points (2.5 pixels) still missed: 47.2% at floorplan (c8-place-6a). With 18
points the floorplan check passes every item at 46.5%, tap cells included, and flow/floorplan.py
counts 10,420 um2 of cells with the flip-flops at scan size (c8-place-6). ``make test`` now runs
``c8-check-floorplan``.

Layout c8-route-6
-----------------

The flow and its settings are c8-route-5's (runs/2026-12-25-c8-route-5.rst). Each stage's figure from
its own log:

- Synthesis: 64,849 cells, 22,253 um2 with the macros (synth_stat.txt), against 72,077 and 23,258 um2.
- Tree (c8-cts-6): the test-enable split took 355 of 365 nets with 1,365 buffers (FLW-0963). The flow's
  own estimate after the tree's repair: setup +9.8 ps and hold +5.7 ps, with 2,296 hold buffers.
- Global route (c8-grt-6): no overflow on any layer, 821,246 um of wire, setup +10.1 ps and hold
  +10.0 ps after its repair (margins of 10 ps), in 7 min 26 s.
- Detailed route: 0 violations, 39 min 2 s, 34.8 GB at peak.
- First ECO round (``c8_eco``) on sign-off's SPEF of the route: read setup +16.5 ps, hold -0.9 ps and
  two slew misses on one net. It inserted one buffer for the slew and 70 hold buffers; 0 of 71 new or
  resized cells moved more than 10 um in legalization (FLW-0964), and the ECO route ended with 0
  violations.
- Second ECO round (``c8_eco2``) on the first round's sign-off SPEF: setup +16.7 ps, hold +10.0 ps, no
  slew or capacitance miss, so nothing was repaired and the routed block went on unchanged
  (FLW-0930, FLW-0932).

.. image:: 2026-12-25-c8-route-6.png

The picture is the flow's final routing image of ``c8_eco2``, scaled to 800 pixels (convert, as
``make c8-picture`` does for doc/c8_routed.png).

Sign-off
--------

The recorded run inside ``make signoff-derivative`` (signoff-c8-6a) failed only ``rebuilt``: views/c8
still held c8-route-5's views. After ``make c8-views-update`` copied the new views (views-c8-6) in,
``signoff run signoff/aludra_dcs_c8.toml -D variant=c8_eco2 -D flow=c8 -j 8 --record`` gave SIGNOFF PASS
with 29 checks (signoff-c8-6)::

    setup/func/SS    0.016688 ns  u_lane_b.stage0_channels[64]$_DFF_P_/QN to u_lane_b.stage1_top[11]$_DFF_P_/D
    hold/func/SS     0.026135 ns  g_bank[6].u_bank.staged_data[71]$_DFF_P_/QN to g_bank[6].u_bank.staged_data[74]$_DFF_P_/SI
    hold/func/FF     0.006962 ns  lf_tdata[89] to u_left_ingress.port_data[89]$_DFF_P_/D
    setup/shift/SS   4.8803 ns    scan_en to g_bank[1].u_bank.u_capture_gate.u_icg/SE
    drop/VDD         1.0764 % (at most 2), 7.53 mV at clkbuf_5_24_0_clk (267.462, 87.75)
    drop/VSS         1.0604 % (at most 2), 7.42 mV at clkbuf_5_24_0_clk (267.462, 87.48)
    total            89.02 mW on the run test=workload, mode func, corner TT

Hold at TT is +15.4 ps, the worst clock-pin slew 32.8 ps, the DRC deck, which sign-off runs on 111 of the die's 552
windows, finds 0 markers outside the 17 rules that stock blocks break, LVS passes, and the bench gives 0.4989 points a cycle with 64,839
synthesized cells. Against c8-route-5 (signoff-c8-5): setup +16.7 ps for +11.7, hold at FF +7.0 ps for
+10.1, 89.0 mW for 92.8, 1.08% and 1.06% of drop for 1.48% and 1.62%, and 682,185 um of wire for
776,300.

Own checks
----------

``make signoff-derivative`` ran ``c8-checks``, ``c8-check-floorplan`` and ``fourstate-c8`` on
``c8_eco2`` (c8-checks-6), and all passed:

- Clock after the tree (check-clock-c8-route-6): port registers within +29.4 ps of the mean at SS,
  +20.8 ps at FF and +23.2 ps at TT (limit 30), skew 56.8 ps at SS, 43.6 ps at FF and 47.2 ps at TT,
  worst clock-pin slew 30.6 ps at TT.
- SLVT 7.2% of 72,548 cells; 14,003 of 14,216 registers (98.5%) behind 1,641 clock gates; 72,548 placed
  cells, 1.01 times the planned 72,000.
- Scan: 16 chains of 888 and 889, every scan flop on a chain, and the shift through all 16 chains.
- Floorplan: 46.5% at floorplan and every other item.
- Four-state reset simulation: 3,051 cycles and 256 result beats with no output unknown.

``make c8-sram-checks`` with the second round's sign-off SPEF (c8-sram-6) gave +47.8 ps of setup at SS
(bank 2's ``addr_in[6]``) and +10.4 ps of hold at FF (the offset queue's ``wd_in[19]``), both with 10%
on the SRAM checks, and the same hold in shift mode.

Sizing parameter from trial synthesis
=====================================

Runs synth-c8, synth-c4 and place-c4-1, on the RTL of this date.

The channel count sets most of the lanes' area: the operand slots, the interpolation and product
stages and the crossbar all scale with it. We synthesized the full block with the flow's settings
(slang front end, no ABC, LVT/RVT/SLVT) at 8 channels and at 4, and placed the 4-channel netlist.

=================== =========== =========== ===========================================
Run                 Channels    Cells       Note
=================== =========== =========== ===========================================
synth-c8            8           67,402      synthesized, 12,700 flip-flops
synth-c4            4           50,791      synthesized
place-c4-1          4           50,636      placed, taps excluded, 46% utilization
=================== =========== =========== ===========================================

A quick generic synthesis (Yosys with ABC, LVT slow-corner cells) gave 51,077, 65,558 and 90,954
cells at 4, 8 and 16 channels, so 16 channels was not taken further.

At 4 channels the workload run of the testbench gives 0.25 points a cycle, which is 0.50 scaled to 8
channels against the target of 0.4. At 8 channels it gave 0.4907. Both meet their targets, and 4
channels comes nearest the planned 50,000 placed cells, so the package sets ``CHANNELS_PER_CYCLE`` to
4.

Placement at 4 channels (place-c4-1) met every register-to-register path within 12 ps at the slow
corner with an ideal clock, but the ``lf_`` input paths missed by up to 141 ps::

    worst slack max -141.18
    tns max -1062.77
    u_left_ingress.port_row[9]$_SDFFE_PP0P_/D   941.70 1082.88 -141.18 (VIOLATED)
    u_lane_b.stage1_bottom[23]$_DFF_P_/D         946.60  957.95  -11.34 (VIOLATED)
    u_row_writer.port_row[9]$_SDFFE_PP0P_/D      941.66  951.15   -9.48 (VIOLATED)

The ``lf_tvalid`` path runs through the frame counters' increment (a ripple of OR3 gates) before its
first register, after 400 ps of input delay. The fix is in the RTL: every input port goes into a
register first, and the frame counting works on the registered beat.

Inputs registered first
-----------------------

Run place-c4-2 repeats the placement on the RTL with every stream input registered before any
decision. Setup at the slow corner, still with an ideal clock, is met::

    worst slack max 2.01
    tns max 0.00
    placed cells (no taps): 51788, SLVT 5344 (10.3%)
    Design area 21671 um^2 47% utilization.

============== ============ ============ ============ =========
Run            WNS (ps)     TNS (ps)     Placed cells SLVT
============== ============ ============ ============ =========
place-c4-1     -141.2       -1,062.8     50,636       12.1%
place-c4-2     +2.0         0.0          51,788       10.3%
============== ============ ============ ============ =========

Clock tree, routing and the parasitics from extraction are not in these figures.

Integration notes
=================

Aludra-DCS is a flat hard block with one clock, one supply pair, ten SRAM macros and 54,400 placed
cells (final-c4-17), 437.724 x 109.350 um with its long edges north and south. The NPU places two
identical instances, one per camera pair, each between the feature extractor to the north and the
update unit to the south. These notes give what the chip integration needs beyond the port list of
the Aludra-DCS interface (section "Ports").

Every figure names the run that made it. The layout is final-c4-17 (flow variant ``c5``). Its
sign-off run is signoff-3, and its hand-off views were written by ``make views`` in run views-c4-17
into ``build/views-c5``. The release run release-1 (``make signoff`` from a clean checkout) rebuilt
the same netlist and DEF byte for byte, and its ECO round found nothing to fix, so these figures hold
for the released database. The committed views come from views-c4-17b, which equals views-c4-17
except for the generator line (runs/2026-12-23-release.rst).

Views
-----

``make views`` writes every view from one routed database into ``build/views-VARIANT``. The
variant is ``eco`` by default, ``c5`` for final-c4-17 and ``c5_eco2`` for its ECO round. The LEF, both Liberty files and both SDCs
are committed under ``views/``, and sign-off holds them equal to a fresh build.

========================== ========= ================================================
View                       Committed File
========================== ========= ================================================
Layout                     no        ``aludra_dcs.gds``
Netlist with scan chains   no        ``aludra_dcs.v``
Parasitics                 no        ``aludra_dcs.spef``
Abstract                   yes       ``aludra_dcs.lef``
Timing model, SS and FF    yes       ``aludra_dcs_ss.lib``, ``aludra_dcs_ff.lib``
Constraints by mode        yes       ``aludra_dcs.func.sdc``, ``aludra_dcs.shift.sdc``
========================== ========= ================================================

The two Liberty files come from sessions with one corner loaded each (SS at 0.63 V and 100 C, FF),
from the functional SDC without driving cells. That SDC holds ``scan_en`` at 0, so ``scan_en`` has a
capacitance and no timing arc in any committed Liberty model (1.0, 1.1 and the derivative, SS and FF).
The chip therefore times its change from shift to capture itself, to the budget given in Scan. The
SPEF is the flow's extraction, which for final-c4-17 equals the one that sign-off read in signoff-3
but for its date line.

Clock
-----

The clock enters at ``clk`` in the middle of the south edge (x = 218.844 um, M5). Every path from
the root passes 7 BUFx12f buffers and ends at one of 1,421 clock gates or 62 tap buffers, and each of
these drives at most 12 of the 12,046 registers (final-c4-17). We give the insertion delay from an
ideal edge at the ``clk`` pin, as the midpoint of the early and late arrival with the 5% derates
(views-c4-17):

====== ========== =========== ===========
Corner Mean       Earliest    Latest
====== ========== =========== ===========
SS     267.7 ps   222.9 ps    305.5 ps
FF     171.8 ps   138.1 ps    202.9 ps
====== ========== =========== ===========

The Liberty views give the tree's shortest and longest paths as 206.2 and 315.8 ps at SS and 128.4 and
208.7 ps at FF (views-c4-17). They reach further than the table, since they include the SRAM and
clock-gate pins and, like every arc of the views, no derate. The ``clk`` pin loads 15.8 fF at SS.

Sign-off drives ``clk`` through a BUFx4, as the specification asks, which adds about 31 ps at SS. Its
mean arrival is therefore 298.3 ps at SS, 225.1 ps at TT and 184.4 ps at FF (signoff-3). All 491 port
registers are within the specification's 50 ps of the mean. The largest offset is 37.9 ps at SS,
where ``u_offset_ingress.port_data[6]`` is clocked early, and it is 30.9 ps at TT and 28.8 ps at FF.
The slew at the register clock pins is 41.9 ps at most at TT (signoff-3).

Timing at the boundary
----------------------

The specification counts every port budget from the mean clock arrival at the block's registers. A
neighbour whose own registers are clocked at that mean has the budget for its part of the path:
400 ps on the extractor streams and 450 ps on the update-unit streams, reset and scan. The block
takes the rest of the 1,000 ps period, with 30 ps of setup and 8 ps of hold uncertainty.

The chip sees the block from its ``clk`` pin, so the hand-off SDCs state every delay from the edge
at that pin. An input delay is the budget plus the mean insertion delay, and an output delay is the
budget less it. The ``-max`` figures take the SS mean and the ``-min`` figures the FF mean, because
setup is signed off at SS and hold at FF. These are the figures that the neighbours work to, as
times after the edge at ``clk`` (views-c4-17):

==================================== ====================== ===================================
Ports                                Setup at SS            Hold at FF
==================================== ====================== ===================================
``rf_``, ``lf_`` inputs              arrive by 667.7 ps     change no earlier than 171.8 ps
``rf_tready``, ``lf_tready``         valid by 867.7 ps      held until 171.8 ps
``ofs_`` inputs, ``cor_tready``      arrive by 717.7 ps     change no earlier than 171.8 ps
``ofs_tready``, ``cor_`` outputs     valid by 817.7 ps      held until 171.8 ps
``rst_n``, ``scan_en``, ``scan_in``  arrive by 717.7 ps     change no earlier than 171.8 ps
``scan_out``                         valid by 817.7 ps      held until 171.8 ps
==================================== ====================== ===================================

In scan shift the clock is 10 ns and every budget is 4,000 ps, which gives 4,267.7 ps for inputs and
3,732.3 ps for outputs at SS. The block is timed against these figures with its 30 ps of setup and
8 ps of hold uncertainty on top.

The block meets these figures with the slack below, from the hand-off SDC of views-c4-17 on
final-c4-17 with its parasitics, derates and a BUFx4 on every data input. This is the most that a
neighbour could take beyond its budget.

================================== ================ ================
Ports                              Setup slack, SS  Hold slack, FF
================================== ================ ================
``rf_``, ``lf_`` inputs            106.3 ps         28.1 ps
``rf_tready``, ``lf_tready``       248.9 ps         91.0 ps
``ofs_`` inputs, ``cor_tready``    146.6 ps         23.0 ps
``ofs_tready``, ``cor_`` outputs   268.5 ps         29.4 ps
``rst_n``                          278.1 ps         48.9 ps
``scan_in``                        242.5 ps         17.8 ps
``scan_out``                       236.2 ps         17.3 ps
================================== ================ ================

The worst input is ``lf_tvalid`` into the clock gate of the left ingress, and the worst hold input is
``scan_in[3]`` into the first flop of chain 3. Sign-off found the same worst paths with less
slack, +80.2 ps and +3.3 ps (signoff-3). It counts each budget from one register's derated arrival
near the mean rather than from the mean itself, which moves every port slack by up to 26 ps at SS and
15 ps at FF, and its figures are the ones that bind.

Some points need care when the block is timed at the chip:

- The hand-off SDCs hold setup figures for SS and hold figures for FF. Timed at the other corner they
  are off by the 95.9 ps between the two mean insertion delays. Hold at SS then shows -46.3 ps at
  ``rf_tdata[6]`` that is not real (views-c4-17).
- Clock-to-output in the Liberty views is for an ideal edge at ``clk``. For ``cor_tvalid`` at 5 fF it
  is 487.4 ps at SS and 278.0 ps at FF (views-c4-17), with the insertion delay included.
- The Liberty arcs are nominal. They carry neither the clock uncertainty nor the 5% derates, and
  their input constraints are scalars for an ideal input edge. Against the block's own timing with the
  hand-off SDC they are 30 to 67 ps easier on input setup and 8 to 39 ps easier on output setup at
  SS, and 18 to 34 ps easier on output hold at FF, while input hold at FF agrees within 8 ps
  (views-c4-17). The chip must keep that margin itself at the block's ports.
- The SRAM views are typical only, so every path through a macro is an estimate. Sign-off derates
  their delays by 10%. The setup and hold checks at their pins carry no derate in 1.0 and 1.1, where
  10% would leave -0.8 ps of hold at bank 0's ``wd_in[111]`` against +4.2 ps without it (sram-r4-10,
  sram-r4-11). Release 2.0's derivative was signed off without it as well. From commit e003f60 the
  derivative carries it in its SDC and hand-off SDC.

Pins
----

Signal pins stand on the die edge, on M5 on the long edges (0.024 x 0.084 um, ``clk`` 0.024 x 0.240
um) and on M4 on the short edges (0.240 x 0.024 um), all on the platform's tracks. The pin placer
chose the order of the bits within each group, so a bus does not run in bit order. The LEF gives
every pin's position. The groups lie as follows from west to east (views-c4-17, where no pin moved
from views-c4-16b):

====== ===================================================== ===== ===================
Edge   Pins                                                  Layer Span (um)
====== ===================================================== ===== ===================
North  ``lf_tdata[127:0]``                                   M5    x 35.34 to 53.48
North  ``lf_tready``, ``lf_tvalid``, ``lf_tuser``            M5    x 64.72 to 64.91
North  ``rf_tdata[127:0]``, ``rf_tvalid``, ``rf_tuser``,     M5    x 251.34 to 263.82
       ``rf_tready``
South  ``cor_tdata[63:0]``, ``cor_tready``, ``cor_tlast``,   M5    x 211.79 to 218.12
       ``cor_tvalid``
South  ``clk``                                               M5    x 218.84
South  ``rst_n``                                             M5    x 258.83
South  ``ofs_tready``, ``ofs_tvalid``, ``ofs_tuser``         M5    x 378.54 to 379.79
South  ``ofs_tdata[127:0]``                                  M5    x 389.48 to 416.84
West   ``scan_in[15:0]``, bit 0 lowest                       M4    y 4.43 to 104.94
West   ``scan_en``                                           M4    y 107.24
East   ``scan_out[15:0]``, each at the height of its         M4    y 4.43 to 104.94
       ``scan_in``
====== ===================================================== ===== ===================

The abstract covers M1 to M7 with obstructions over the whole block. M8 and M9 carry only the
supply pins, so the chip can route and strap between them.

Supply
------

``VDD`` and ``VSS`` are straps on M8 and M9, and every strap is a pin of the abstract:

==== ===== ===== ============================================================
Net  Layer Count Position
==== ===== ===== ============================================================
VDD  M9    14    1.6 um wide, y 1.071 to 108.279, centres x = 11.48 + 32.4k
VSS  M9    14    1.6 um wide, y 1.071 to 108.279, centres x = 9.08 + 32.4k
VDD  M8    7     1.6 um wide, x 1.08 to 436.644, centres y = 7.48 + 16.2k
VSS  M8    7     1.6 um wide, x 1.08 to 436.644, centres y = 5.08 + 16.2k
==== ===== ===== ============================================================

The chip grid connects to the 14 M9 straps of each net along their whole length. Sign-off fed the
block there with ideal supplies, and the block's own M8 straps and vias take the current down to
the cells.

The specification's limit of 2% static drop on each rail is the block's own share, from its M9
straps to its cells. The block uses 1.51% on VDD (10.6 mV at 0.7 V) and 1.46% on VSS (10.2 mV),
worst at the offset queue's SRAM ``u_offset_ingress.u_queue.u_macro`` (signoff-3). The chip's drop
from its supply to these straps adds to that and must come out of the chip's own share.

Power
-----

On the testbench's workload at 1.0 GHz, at TT, the block draws 76.0 mW (signoff-3). Of this, 58.0 mW
is the ten SRAMs. That figure rests on their typical-only Liberty and on the specification's estimates
of 3 mW for each 256x128 bank, 4 mW for the 64x256 left queue and 1.5 mW for the 128x64 offset queue,
so it is an estimate. The logic takes the other 18.0 mW, 5.9 mW of it in the clock network, and
leakage is 1.4 mW. The activity comes from a simulation without cell delays, so glitch power is left
out.

Two instances
-------------

Both instances use the same LEF, GDS, netlist and Liberty views, with no strap or parameter that
tells them apart. Each needs its own ``clk``, ``rst_n`` and scan ports, so the two give the NPU 32
scan chains.

Two orientations keep the extractor streams on the north edge and the update-unit streams on the
south edge: R0 (LEF ``N``) and the mirror about the vertical axis (``FN``). The flips about the
horizontal axis (``FS``) and the rotation by 180 degrees (``S``) put the streams on the wrong edges.
In ``FN`` the block's east and west ends change places:

- ``lf_`` moves to the east end of the north edge (x 372.8 to 402.4 um of the placed block) and
  ``ofs_`` to the west end of the south edge (x 20.9 to 59.2 um). ``rf_`` and ``cor_`` stay near the
  middle, ``rf_`` then at x 173.9 to 186.4 um and ``cor_`` at 219.6 to 225.9 um.
- ``scan_in`` is on the east edge and ``scan_out`` on the west edge.
- In each supply pair VDD lies west of VSS instead of east of it, so the chip's straps must follow
  each instance's own strap positions.
- Mirroring moves a pin from x to 437.724 - x. The pins stand at 0.012 + 0.048k um, so mirrored
  they stand at whole multiples of 0.048 um. They land on the platform's M5 tracks (offset 0.012 um,
  pitch 0.048 um) when the ``FN`` instance's x origin is 0.012 um off the pitch, while an ``N``
  instance needs its origin on the pitch.

Timing and power are the same in both orientations.

Scan
----

Every one of the 12,046 flip-flops is a scan flop in one of 16 chains, stitched by placement from
``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge (final-c4-17):

===== ================= ================== ======
Chain Scan in           Scan out           Length
===== ================= ================== ======
0     ``scan_in[0]``    ``scan_out[0]``    753
1     ``scan_in[1]``    ``scan_out[1]``    753
2     ``scan_in[2]``    ``scan_out[2]``    753
3     ``scan_in[3]``    ``scan_out[3]``    753
4     ``scan_in[4]``    ``scan_out[4]``    753
5     ``scan_in[5]``    ``scan_out[5]``    753
6     ``scan_in[6]``    ``scan_out[6]``    753
7     ``scan_in[7]``    ``scan_out[7]``    753
8     ``scan_in[8]``    ``scan_out[8]``    753
9     ``scan_in[9]``    ``scan_out[9]``    753
10    ``scan_in[10]``   ``scan_out[10]``   753
11    ``scan_in[11]``   ``scan_out[11]``   753
12    ``scan_in[12]``   ``scan_out[12]``   753
13    ``scan_in[13]``   ``scan_out[13]``   753
14    ``scan_in[14]``   ``scan_out[14]``   752
15    ``scan_in[15]``   ``scan_out[15]``   752
===== ================= ================== ======

The kit's scan flop has only an inverted output, so a chain of odd length inverts its data and one
of even length does not. The project's shift simulation pushed random bits through all 16 chains of
the final-c4-17 netlist and saw each come out with that sense (the commands of ``make check-scan``
on final-c4-17).

Shift runs as follows:

- ``scan_en`` high selects every flop's scan input and opens every clock gate, since it drives the
  test enable of every ICG cell (1,421 in final-c4-17, which gate 11,835 of the 12,046 registers,
  ``make check-gating``).
- ``clk`` runs at 100 MHz at most. The shift SDC times this mode at 10 ns with the budgets above.
  With the kit's stock ICG model, OpenSTA passes no clock through a gate whose test enable is held
  at 1, so a shift analysis on that model times only the 211 ungated registers. Sign-off times all
  of them.
- Each chain needs 753 clocks to load or unload. ``scan_en`` then goes low for the capture clocks
  and high again for the next shift.
- ``scan_en`` is held low by the functional mode and left free by the shift mode, so the shift SDC
  times its change from shift to capture at 10 ns with the 4,000 ps budget. On the rebuilt 1.0
  block its worst setup slack is +4.78 ns at SS, to the scan enables of ``u_offset_ingress``, behind
  a buffer tree of about 1.07 ns, and its worst hold slack is +0.05 ns at FF (signoff-timing-base
  and a session on its netlist and parasitics). Each change of ``scan_en`` must therefore arrive
  within that 4,000 ps budget, as for any other input in shift mode.

During shift the tester holds ``scan_en`` high. ``rst_n`` and the stream inputs do not reach the
chains and may stay at any value. The shift simulation held ``rst_n`` high and every stream input
low. The stream outputs come from chain registers and toggle while the chains shift, so the
neighbours must ignore them in test. The SRAMs are in no chain, and their enables come from chain
registers through the arbiter, so they can read and write at random while the chains shift and keep
no contents through a shift.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's routed database (runs/2026-12-24-eco1.rst). It turns a group
correlation of -128 into -127 and changes nothing else at the ports. For integration:

- Pins, orientations and the LEF do not change. views/eco1/aludra_dcs.lef is byte for byte
  views/aludra_dcs.lef.
- The Liberty files are rebuilt (views/eco1). Their figures differ from 1.0's by the six new cells'
  area (1.1 um2) and by 5 aF and 0.006 ps at the clock pin. The hand-off SDCs differ only in the mean
  clock arrival's last digit (267.6 against 267.7 ps at SS).
- The netlist is new (six cells and six nets), and so are the GDS and SPEF, which make builds.
- The clock tree, placement, scan chains and every wire of 1.0 outside the 22 rerouted nets are
  unchanged, so the clock figures and scan chains above hold for both releases.

Eight-channel derivative
------------------------

The derivative ``aludra_dcs_c8`` works eight channels a cycle and replaces 1.0 or 1.1 in its slot
where a product needs 0.4 points a cycle or more. Its ports, clock, modes, budgets and the edge of
each interface are 1.0's, and so is every rule of the Aludra-DCS interface, except ``lf_tready``'s
timing (below). Release 2.0's figures come from its second routed pass and that pass's ECO round
(c8-route-2, variant ``c8_eco``), signed off in signoff-c8-3 (runs/2026-12-24-c8-closure.rst). The
layout at this commit, with result buffers of 18 points a lane, is c8-route-6 after two ECO rounds
(variant ``c8_eco2``), signed off in signoff-c8-6 (runs/2026-12-25-c8-route-6.rst): setup +16.7 ps at
SS, hold +7.0 ps at FF, 89.0 mW on the workload at TT and a static drop of 1.08% on VDD and 1.06% on
VSS.
Figures below that name signoff-c8-3 are release 2.0's.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 457.110 x 114.480 um, 19.386 um wider and 5.130 um taller than 1.0's 437.724 x 109.350 um,
so the slot must grow by that much. The floorplan keeps 1.0's arrangement with a wider island, so
every pin group stays on its edge and moves as below (x in um from the die's west edge):

=========================== ============ =================== ===================
Pins                        Edge         1.0                 Derivative
=========================== ============ =================== ===================
``lf_``                     north        2.08 to 64.98       2.08 to 54.67
``rf_``                     north        173.86 to 263.86    163.56 to 293.56
``cor_``, ``rst_n``         south        178.86 to 258.86    188.56 to 268.56
``ofs_``                    south        372.74 to 435.64    402.44 to 455.03
``clk``                     south        218.844 (M5)        228.540 (M5)
``scan_en``, ``scan_in``    west         as 1.0              over the whole edge
``scan_out``                east         as 1.0              over the whole edge
=========================== ============ =================== ===================

The supply pins are the M8 and M9 straps, as in 1.0. M9 pairs stand every 32.4 um from an offset of
18.8 um (8.0 um in 1.0), so that a pair crosses each queue, and the M8 pairs every 8.1 um (16.2 um in
1.0).

Power and drop
~~~~~~~~~~~~~~

On the workload at TT the derivative draws 89.0 mW (signoff-c8-6), 58.6 mW of it in the SRAMs (their
Liberty power and the specification's estimates) and 8.8 mW in the clock tree, against 76.0 mW with
58.0 mW in the SRAMs for 1.0 (signoff-3). Its own static drop with ideal supplies
on its M9 pins is 1.08% on VDD and 1.06% on VSS (signoff-c8-6), which leaves 0.92 and 0.94 points of
the 2% budget to the chip's grid above it, against 0.49 points for 1.0 (1.51%).

Rate and ``lf_``
~~~~~~~~~~~~~~~~

Release 2.0's derivative measured 0.4793 points a cycle on the workload (signoff-c8-3), where 1.0
gives 0.25 at four channels. The current layout's lanes hold 18 points of results
each, and it measures 0.4989 (signoff-c8-6) and reaches its peak of 0.5 with no bank conflicts and
``cor_tready`` high (peak-rate-3). ``lf_`` takes at most three beats of a frame in any four consecutive
cycles, where 1.0 takes up to one a cycle, with single low cycles while a left-queue write waits for a
lane's read. Both can hold ``lf_tready`` low for longer while the left queue is full, and at a frame
end until the next frame's configuration has been taken, as the Aludra-DCS interface states. The
extractor holds a beat while ``tready`` is low, as AXI4-Stream requires, and no result or order
changes.

Clock and views
~~~~~~~~~~~~~~~

The mean insertion delay from an ideal edge at ``clk`` is 255.8 ps at SS and 163.6 ps at FF
(views-c8-6), so the hand-off SDCs give ``rf_`` and ``lf_`` inputs until 655.8 ps at SS, and the other
budgets follow as for 1.0. The views are named after the cell, ``aludra_dcs_c8``, so that one library
can hold both blocks:

========================== ========= =====================================================
View                       Committed File
========================== ========= =====================================================
Abstract                   yes       ``views/c8/aludra_dcs_c8.lef``
Timing model, SS and FF    yes       ``views/c8/aludra_dcs_c8_ss.lib``, ``aludra_dcs_c8_ff.lib``
Constraints by mode        yes       ``views/c8/aludra_dcs_c8.func.sdc``, ``aludra_dcs_c8.shift.sdc``
Layout, netlist, SPEF      no        ``aludra_dcs_c8.gds``, ``.v`` and ``.spef``, from ``make c8-views``
========================== ========= =====================================================

Which release to take
~~~~~~~~~~~~~~~~~~~~~

Take 1.1 where four channels a cycle serve, since it clamps the correlations to -127 to 127. Take the
derivative where the product needs more than 0.25 points a cycle at eight channels; its results are
1.1's. Release 2.0 (commit 4a8cdd0) hands it over: release-3 built and signed off all three
configurations from a clean checkout (runs/2026-12-24-release-3.rst), with the derivative's stream
resumed once after it was killed for memory. Release 2.0's views are in ``views/c8`` at that commit;
``views/c8`` at this commit holds the views of the current layout, c8-route-6.

Reset, streams and frames
-------------------------

The Aludra-DCS interface gives these rules in full, in its sections "Reset", "Frames" and
"Ordering and flow control". In brief:

- ``rst_n`` is synchronous and must be low for at least three clock cycles. The logic is reset three
  cycles after the pin, and every ``tready`` falls one cycle before the logic behind it. The first
  transfer into the block can complete at the fourth edge after the first edge at which ``rst_n`` is
  high again.
- When the block is reset alone while its neighbours keep running, the streams realign by themselves
  only if the reset ends while all three streams are inside one frame. Otherwise the extractor and
  the update unit restart all three streams at one common frame start, with the first beat offered
  no earlier than the first edge at which ``rst_n`` is high again.
- A configuration beat opens every frame on ``ofs_``, and the first beat of a frame on ``rf_`` and
  ``lf_`` waits until that configuration has been taken.
- ``rf_`` must never wait on ``lf_``, and the extractor must let ``rf_`` lead ``lf_`` by 2W - 64
  pixels (448 pixels at W = 256). The lead is counted within a frame, and ``lf_`` must finish a frame
  without waiting for ``rf_`` beats of the next one. An extractor that sends both streams from one row
  buffer at the same position deadlocks at pixel 64.
- ``cor_`` may be stalled at any time without loss.

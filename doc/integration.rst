Integration notes
=================

Aludra-DCS is a flat hard block with one clock and one supply pair. The NPU places two instances, one
per camera pair. These notes give what the chip integration needs beyond the port list in
doc/interface.rst.

Placement and pins
------------------

- The outline is 4:1 with its long edges north and south (435.5 x 108.8 um in run place-c4-2). The
  block sits between the feature extractor to the north and the update unit to the south.
- ``rf_`` and ``lf_`` pins are on the north edge (``lf_`` at its west end, ``rf_`` over the centre).
  ``ofs_`` pins are at the east end of the south edge, and ``cor_``, ``clk`` and ``rst_n`` at its middle.
  ``scan_in`` is on the west edge and ``scan_out`` on the east edge.
- Signals use M2 to M7 inside the block. The supply pins ``VDD`` and ``VSS`` are straps on M8 and M9,
  and the parent feeds them along their length.

Timing at the boundary
----------------------

The block is timed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup and 8 ps of
hold uncertainty, and for hold at the fast corner as well. Port budgets count from the mean arrival of
the clock at the block's registers:

============================== ============================ =============================
Ports                          Input delay (max / min)      Output delay (max / min)
============================== ============================ =============================
``rf_``, ``lf_``               400 / 0 ps                   400 / 0 ps
``ofs_``, ``cor_``             450 / 0 ps                   450 / 0 ps
``rst_n``, ``scan_*``          450 / 0 ps                   450 / 0 ps
every port, scan shift mode    4,000 / 0 ps                 4,000 / 0 ps
============================== ============================ =============================

Inputs are driven by a BUFx4 and outputs load 5 fF in the block's constraints. Every input goes into a
register after a few gate levels, and every output comes straight from a register. The SRAM macros have
a typical timing view only, so the block's timing at SS and FF rests on that view with a 10% derate
and is an estimate for the paths through the macros.

Streams
-------

- ``rf_`` must never wait on ``lf_``, and the extractor must be able to let ``rf_`` lead ``lf_`` by
  2W - 64 pixels (448 pixels at W = 256). An extractor that sends both streams from one row buffer at
  the same position deadlocks at pixel 64.
- A configuration beat opens every frame on ``ofs_``, and the first beat of a frame on ``rf_`` and
  ``lf_`` waits until that configuration has been taken.
- ``cor_`` may be stalled at any time without loss.

Reset
-----

``rst_n`` is synchronous and must be low for at least two clock cycles. The block's logic is reset
three cycles after the pin (doc/interface.rst gives the edges). When the block is reset alone while its
neighbours keep running, the streams realign by themselves only if the reset ends while all three are
still inside one frame. Otherwise the extractor and the update unit must restart all three streams at
the start of one common frame, with the first beat offered no earlier than the first edge at which
``rst_n`` is high again.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by placement from
west to east and balanced within 2%. ``scan_en`` high shifts them at up to 100 MHz and enables every
clock gate. Each chain inverts its data, since the kit's scan flip-flop has only an inverted output.
In functional mode ``scan_en`` must be held low.

Power
-----

The SRAMs are taken at 3 mW for each 256x128 bank, 4 mW for the 64x256 left queue and 1.5 mW for the
128x64 offset queue (estimates of the specification). The static IR drop limit is 2% of the supply on
each rail, within the block alone; the parent's own drop adds to it.

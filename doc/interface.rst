Aludra-DCS interface
====================

Aludra-DCS is the deformable correlation sampler of the stereo depth NPU. For each left-image pixel it
takes a disparity and eight learned offsets from the update unit, places eight sample points in the
right-image feature rows, interpolates the 32 INT8 channels of each point bilinearly and correlates the
result with the pixel's left feature vector in eight groups of four channels. This note gives what is seen
at the ports, fully enough to build a testbench from. The arithmetic, the memory map and the pipeline
are in the plan (doc/plan.rst).

Every port is synchronous to ``clk``. All streams follow AXI4-Stream: a transfer completes at a rising
edge where ``tvalid`` and ``tready`` are both high. A source holds ``tvalid`` and its payload until the
transfer completes. Every ``tready`` and ``cor_tvalid`` is driven straight from a register.

Ports
-----

=============== ===== ===== ==========================================================================
Port            Dir   Width Meaning
=============== ===== ===== ==========================================================================
``clk``         in    1     The only clock, 1.0 GHz in functional mode, 100 MHz in scan shift
``rst_n``       in    1     Synchronous reset, active low
``rf_tvalid``   in    1     Right-feature row stream from the feature extractor (north edge)
``rf_tready``   out   1
``rf_tdata``    in    128   16 channels of one right pixel, channel i in bits 8i+7 to 8i
``rf_tuser``    in    1     First beat of a frame
``lf_tvalid``   in    1     Left-feature stream from the feature extractor (north edge)
``lf_tready``   out   1
``lf_tdata``    in    128   16 channels of one left pixel, channel i in bits 8i+7 to 8i
``lf_tuser``    in    1     First beat of a frame
``ofs_tvalid``  in    1     Offset and configuration stream from the update unit (south edge)
``ofs_tready``  out   1
``ofs_tdata``   in    128   One pixel beat or one configuration beat
``ofs_tuser``   in    1     1 marks a configuration beat
``cor_tvalid``  out   1     Correlation result stream to the update unit (south edge)
``cor_tready``  in    1
``cor_tdata``   out   64    Eight INT8 group correlations of one point, group g in bits 8g+7 to 8g
``cor_tlast``   out   1     Last point (point 7) of a pixel
``scan_en``     in    1     Scan shift enable, also the test enable of every clock gate
``scan_in``     in    16    Scan chain inputs
``scan_out``    out   16    Scan chain outputs, low until the chains are stitched in layout
=============== ===== ===== ==========================================================================

Frames
------

A frame is ``H`` rows of ``W`` pixels in row-major order. Every stream carries whole frames.

- ``rf_`` carries 2WH beats: for each right pixel, channels 0 to 15, then channels 16 to 31.
  ``rf_tuser`` is high on the first beat of the frame.
- ``lf_`` carries 2WH beats in the same form for the left pixels. ``lf_tuser`` is high on the first beat.
- ``ofs_`` carries one configuration beat (``ofs_tuser`` = 1) and then WH pixel beats (``ofs_tuser`` = 0).
  The configuration beat opens every frame, so it also marks the frame start on ``ofs_``.

``tuser`` is read only to find the first frame after a reset. From then on the block counts beats with
the frame's W and H, and ``tuser`` on later beats is not checked. A stream whose frame is longer or
shorter than its configuration says is outside this specification.

Configuration beat
~~~~~~~~~~~~~~~~~~

=========== ======== ===============================================================
Bits        Field    Meaning
=========== ======== ===============================================================
8:0         width    W, pixels a row, a multiple of 4 from 16 to 256
25:16       height   H, rows a frame, 1 to 1023
35:32       shift    Right shift of the group sums, 0 to 15
all others  reserved Ignored; sources send zero
=========== ======== ===============================================================

Values outside these ranges are not supported.

Pixel beat
~~~~~~~~~~

================= ========================= =====================================================
Bits              Field                     Format
================= ========================= =====================================================
15:0              disparity d               signed two's complement Q12.4 (-2048 to 2047.9375)
16+8k+7 to 16+8k  horizontal offset ox[k]   signed Q4.4, k = 0 to 7
80+6k+5 to 80+6k  vertical offset oy[k]     signed Q2.4, k = 0 to 7
================= ========================= =====================================================

The disparity is signed. A disparity of 0xFFF0 is -1.0 pixel, so pixel x = 100 with ox = 0 samples
column 101. The block clamps each vertical offset to [-1, 15/16] (raw values -16 to 15) before use.

Results
~~~~~~~

Results leave in pixel order, eight beats a pixel, points 0 to 7, with ``cor_tlast`` on point 7. Each
beat holds the eight group correlations of one point as INT8, group g (channels 4g to 4g+3) in bits
8g+7 to 8g. The plan gives the arithmetic, which the C model in model/ implements bit for bit. The
range of a correlation depends on the release:

======= ============= ==========================================================================
Release Range         Note
======= ============= ==========================================================================
1.0     -128 to 127   a sum below the range leaves as -128
1.1     -127 to 127   a sum below the range, or exactly -128 after the shift, leaves as -127
======= ============= ==========================================================================

Release 1.1 changes no port, stream, configuration beat, throughput or latency.

Ordering and flow control
-------------------------

- The pixels of a frame are paired with each other by position: pixel i of the frame on ``ofs_`` is
  correlated with pixel i on ``lf_`` and sampled from the right rows of the same frame.
- The block buffers 64 pixels of ``lf_`` and 64 pixel beats of ``ofs_``. Right rows are buffered as four
  rows in a ring. Pixel (x, y) starts only once right row y+1 is complete (or y+1 = H). Right row y+3
  is accepted only once every pixel of row y has read its samples.
- Because of these two rules, ``rf_`` must never wait on ``lf_`` and must be able to lead it by
  2W - 64 pixels. The lead is counted within a frame, and ``lf_`` must finish a frame without waiting
  for ``rf_`` beats of the next one. An extractor that sends both streams from one row buffer at the
  same pixel position deadlocks at pixel 64 for any W above 32.
- The next frame's right rows are accepted while the last rows of a frame are still processed, once its
  configuration beat has been taken. The first beat of a frame on ``rf_`` and on ``lf_`` waits with
  ``tready`` low until the block has taken that frame's configuration beat on ``ofs_``. It is not taken
  early to wait inside the block. ``tready`` rises two edges after the configuration transfer at the
  earliest, so the first beat completes at the third edge after it or later. After a reset this applies
  to every beat up to the first ``tuser`` beat, because any of them may open the first frame.
- The block takes the configuration of frame N+2 only once it has started every pixel of frame N, so
  ``ofs_`` can wait at a configuration beat. ``ofs_tready`` is high while the block waits for a
  configuration beat that it may take. At a frame end it may take one only once it has room for the
  frame's last pixel beat, so ``ofs_tready`` can stay low after that beat while the offset queue is
  full.
- Each pixel is processed with the W, H and shift of its own frame. A change of any of them between
  frames applies exactly from the first pixel of the new frame, including while results of the previous
  frame are still leaving.
- Back-pressure on ``cor_`` stalls the block without loss. ``cor_tdata`` and ``cor_tlast`` hold while
  ``cor_tvalid`` is high and ``cor_tready`` is low.
- Requests that meet inside the block (the two lanes on one right-row bank, a lane and a row write on one
  bank, a new configuration against pixels in flight) change timing only, never a result.
- Pixels start in pairs, 4n with 4n+2 and 4n+1 with 4n+3, so the results of a pixel can wait for the
  ``ofs_`` beats of the pixel two after it. An update unit that holds back pixel beats until results
  arrive must allow at least three pixels with results still to come.

Reset
-----

``rst_n`` is synchronous. Let k be the first rising edge at which ``rst_n`` is low, and m the first
rising edge after that at which it is high again.

============================================= =============================================
Event                                         Edge
============================================= =============================================
Every ``tready`` driven low                   by each edge from k+2 to m+2 (may rise at m+3)
``cor_tvalid`` low                            from edge k+3 until the first new result
Every register of the logic reset             at every edge from k+3 to m+2
First transfer into the block possible        edge m+4
============================================= =============================================

So the reset latency is three cycles. Every ``tready`` falls one cycle before the logic behind it
enters reset, and it can rise one cycle after the logic leaves it at the earliest. ``ofs_tready`` rises
then; ``rf_tready`` and ``lf_tready`` rise once the first configuration beat has been taken (see
Ordering and flow control). ``cor_tdata`` and ``cor_tlast`` are cleared with ``cor_tvalid``. No port accepts a transfer while the logic
behind it is in reset. Transfers that complete at edges k to k+2 are taken and then lost in the reset.
The minimum assertion length is three cycles (``rst_n`` low at three consecutive rising edges), so
every ``tready`` is low at edge m.

A reset clears the queues, the right-row ring, the configuration and every pixel in flight. After it,
``rf_`` and ``lf_`` drop beats until a beat with ``tuser`` high, and ``ofs_`` drops pixel beats until a
configuration beat. A reset of the block alone therefore realigns the three streams on the next frame
start that each of them shows. This gives the right pairing in two cases:

- The neighbours keep running, and the reset ends while all three streams are still inside one frame
  (none has sent a beat of the next frame). The block resumes with that next frame.
- Otherwise the extractor and the update unit must abandon their current frames and restart all three
  streams at the start of one common frame, with the first beat offered no earlier than edge m.
  Without that, a stream that had already started frame N+1 is paired with the others' frame N+2 from
  then on.

Scan
----

``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out`` at up to 100 MHz and enables
every clock gate. In functional mode ``scan_en`` is held low. Chains are stitched by placement from the
west edge to the east edge, and each inverts its data (the kit's scan flop has only an inverted
output).

Eight-channel derivative
------------------------

The derivative ``aludra_dcs_c8`` (doc/plan.rst, Eight-channel derivative) has release 1.0's ports,
clock, modes and port budgets, and every rule of this note holds for it except as given here. Its
module and hand-off cell are named ``aludra_dcs_c8``.

- Rate. It works eight channels a cycle, so its peak is one point every two cycles (0.5 points a cycle)
  with no conflicts and ``cor_tready`` high. Its sign-off bench run measured 0.4989 points a cycle on
  the workload (signoff-c8-6), and its peak-rate bench 0.5000 at W = 256 (peak-rate-3,
  ``make test-c8-peak-rate``).
- Results. They are release 1.1's, from -127 to 127.
- ``lf_``. ``lf_tready`` is decided from the input buffer's count with the cycle's push but without its
  pop. When a beat fills the two-entry buffer and a beat leaves it in the same cycle, ``lf_tready`` is
  low for one cycle in which 1.0 holds it high. ``lf_`` therefore takes at most three beats of a frame
  in any four consecutive cycles. The left queue has room while fewer than 64 pixels taken on ``lf_``
  have results still to leave. That count bounds the pixels that wait in the queue for a lane, and the
  queue takes a pixel while fewer than 64 wait. Within a frame and while the left queue has room, a
  burst offered after four or more cycles without ``lf_tvalid`` completes its first three beats at
  consecutive edges, the first at the edge where it is first offered. If the lanes also take each left
  vector at once, beats offered back to back keep to three in every four cycles (192 beats in 256 cycles
  in the left ingress unit bench, ``make test-left-ingress``). When the next frame's configuration beat
  completes on ``ofs_`` at least two edges before the last ``lf_`` beat of a frame, the frame end does
  not show on ``lf_``, and every beat completes at the edge it would inside one frame. When it completes
  later, ``lf_tready`` is low after that last beat. While the left queue has room, it then rises two
  edges after the configuration transfer, and a waiting first beat of the next frame completes exactly
  at the third edge after the configuration transfer.
- ``rf_``. Each right-row beat is loaded into its bank's staging register one cycle after the row
  writer takes it from its input buffer, where 1.0 loads it in the same cycle, and the bank counts as
  occupied while the load is on its way. Each right row is therefore complete one cycle later, so
  ``rf_tready`` can stay low longer and a pixel can start later.

Both differences change timing only. Neither changes a result or the order of results, and the rules
of Ordering and flow control hold as they stand.

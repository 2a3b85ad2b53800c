Aludra-DCS plan
===============

Aludra-DCS is the deformable correlation sampler of the stereo depth NPU, one flat ASAP7 block at
1.0 GHz with one clock, about 50,000 placed cells and ten SRAM macros. The NPU carries two instances,
one per camera pair. For each left pixel (x, y) the update unit sends a disparity d and eight learned
offsets. Each offset places a sample point k in the right-image feature rows. The block fetches the four
neighbours of each point (32 INT8 channels each), interpolates them bilinearly and correlates the result
with the pixel's left feature vector in eight groups of four channels. The ports and transfers are in
doc/interface.rst. This note is the specification of everything behind them.

Function
--------

Positions are in sixteenths of a pixel. For point k of pixel (x, y):

- column position ``px = 16x - d + ox[k]`` (18 bits signed), ``x0 = px >> 4`` (floor), ``fx = px & 15``
- vertical offset ``oc = clamp(oy[k], -16, 15)``, row position ``py = 16y + oc``, ``y0 = py >> 4``,
  ``fy = py & 15``; y0 is y - 1 or y

The four corners are a = (x0, y0), b = (x0+1, y0), c = (x0, y0+1) and e = (x0+1, y0+1). A corner
with a column below 0 or at W and above, or a row below 0 or at H and above, reads as zero in every
channel. For each channel i, with all values signed:

============================================== ============ ===========================
Step                                           Width        Range
============================================== ============ ===========================
``h0 = a(16 - fx) + b fx``                     13 bits      -2048 to 2032
``h1 = c(16 - fx) + e fx``                     13 bits      -2048 to 2032
``v = h0(16 - fy) + h1 fy``                    17 bits      -32768 to 32512
``s = (v + 128) >> 8``, arithmetic             8 bits       -128 to 127
``S_g = sum of s_i l_i, i = 4g to 4g+3``       18 bits      -65024 to 65536
``R_g = sat8((S_g + r) >> shift)``             8 bits       by release, below
============================================== ============ ===========================

Here l_i is channel i of the left vector, r is ``1 << (shift - 1)`` for a shift above 0 and 0 for a
shift of 0, and the shift is arithmetic. sat8 clamps to the result range of the release:

======= =================== =====================================================================
Release Range of ``R_g``    A value of -128 after the shift
======= =================== =====================================================================
1.0     -128 to 127         leaves as -128, whether saturated from below or exact
1.1     -127 to 127         leaves as -127, whether saturated from below or exact
======= =================== =====================================================================

Release 1.1 makes the range symmetric, so that every result has an INT8 negation, which the
symmetric quantization of the update unit's arithmetic assumes. Every other result is the same in
both releases. The hardware forms ``h = 16a + (b - a) fx`` and ``v = 16 h0 + (h1 - h0) fy``, which
are the same values. The C model in model/ implements exactly this table for release 1.0, and the
copy that eco/eco1 patches implements it for release 1.1.

Memories
--------

================== ===================== ===== =================================================
Memory             Macro                 Count Contents
================== ===================== ===== =================================================
Right-row banks    ``fakeram_256x128``   8     four right rows of up to 256 pixels, 2 words a pixel
Left queue         ``fakeram7_64x256``   1     one left vector a pixel, 64 pixels
Offset queue       ``fakeram7_128x64``   1     one pixel beat as two words, 64 pixels
================== ===================== ===== =================================================

Rows are numbered by a running row number R that counts every row of every frame since reset. Frame
row y of a frame whose first row has running number B is row R = B + y. Only R mod 4 is kept in
hardware, as the frame's row base ``base = B mod 4``, which advances by H mod 4 at each frame.

Right pixel (column c, running row R) is held in bank ``b = 4 (R mod 2) + (c mod 4)`` at address
``{(R >> 1) mod 2, c >> 2, half}`` (1 + 6 + 1 bits), where half 0 holds channels 0 to 15 and half 1
channels 16 to 31. The ring slot of row R is R mod 4. The four corners of a point differ in column
parity and in row parity, so they always lie in four different banks. Two pixels two columns apart with
the same offsets use complementary banks. The address formulas use R and not y, so frames of any
height follow each other without a gap and the row parity stays right for odd H.

Each macro sits behind a wrapper (``dcs_sram_256x128``, ``dcs_sram_64x256``, ``dcs_sram_128x64``)
with ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. Read data appears after the
rising edge that takes the read and is valid for that cycle only. The kit ships no usable model for two
of the macros, so rtl/macro_models/ holds the project's own models of all three, read by simulation and
never by synthesis. The macros have a typical Liberty view only, so every figure that depends on their
timing or power is an estimate, and sign-off derates their delays by 10%. The derivative's sign-off
also derates the setup and hold checks at their pins by 10%. Releases 1.0 and 1.1 carry no derate on
these checks (Timing budgets).

Units
-----

One module a file, in rtl/.

======================== ================================================================================
Unit                     Job
======================== ================================================================================
``dcs_offset_ingress``   takes ``ofs_`` beats, decodes configuration into a two-entry ring, writes pixel beats
                         to the offset queue and reads them for dispatch
``dcs_left_ingress``     takes ``lf_`` beats, writes one 256-bit word a pixel to the left queue, and sends each
                         lane its pixels' vectors 64 bits a cycle
``dcs_row_writer``       takes ``rf_`` beats, keeps the running row, stages each beat at its bank, and marks rows
                         complete
``dcs_dispatch``         counts x and y, checks the row rules, and gives pixel pairs to the lanes: 4n and 4n+2,
                         then 4n+1 and 4n+3
``dcs_sample_address``   (two) stage A0: sample position, fractions, banks, word addresses, out-of-frame flags
``dcs_bank_arbiter``     stage A1: conflict check between the lanes and the row writer, bank enables and
                         addresses, stall of the losing lane
``dcs_bank``             (eight) write staging register, SRAM, and read capture register (stage A2)
``dcs_read_crossbar``    stage A3: four corner words for each lane from eight banks, zero for out-of-frame
                         corners, into the operand slots
``dcs_lane``             (two) operand slots, interpolation, products, group sums, shift, rounding,
                         saturation, and a result buffer of two pixels
``dcs_result_merge``     takes results from the lanes in pixel order and drives ``cor_``
``dcs_reset``            retimes ``rst_n`` and distributes the port and logic resets
``dcs_clock_gate``       wraps the kit's ICG cell, with ``scan_en`` on its test enable
======================== ================================================================================

The package ``dcs_pkg`` holds ``CHANNELS_PER_CYCLE`` (C: 4, 8 or 16) and the sizes derived from it:

- ``SUBCYCLES = 16 / C``, the cycles that one corner word serves in a lane
- ``POINT_CYCLES = 32 / C``, the cycles a lane spends on one point
- ``OPERAND_SLOTS = ceil((3 + SUBCYCLES) / SUBCYCLES)``: 2 at C = 4, 3 at C = 8, 4 at C = 16

Read pipeline
-------------

A lane reads the four corner words of one half of one point at a time, so a pixel takes 16 reads in the
order (point 0, half 0), (point 0, half 1), (point 1, half 0) and so on.

======= ===================================================================================
Stage   Work in the cycle
======= ===================================================================================
P       pixel stage of ``dcs_sample_address``: ``16x - d`` and the clamped offsets, registered
A0      ``dcs_sample_address``: px, py, fx, fy, corner banks, addresses and out-of-frame flags,
        registered as the lane's request
A1      ``dcs_bank_arbiter``: grants, then bank enables and addresses driven straight to the
        SRAM pins; the SRAM latches them at the end of A1
A2      the SRAM reads; ``dcs_bank`` captures the word in a register beside the macro
A3      ``dcs_read_crossbar`` selects each lane's four corner words, zeroes out-of-frame
        corners and loads an operand slot
======= ===================================================================================

From the request register (end of A0) to the operand slot (end of A3) takes exactly four cycles when
nothing stalls, which is the architecture's limit. No register stands between the arbiter and the SRAM's
address, enable and write-enable pins. Write data is staged a cycle or more ahead in ``dcs_bank``, so
only enables and addresses travel in A1.

Arbitration rules, all settled in A1:

- The two lanes work as a pair on the same point and half. A lane's request is eligible when it is
  valid and the lane has a free operand slot credit.
- When the eligible requests of both lanes share a bank, the lane that lost last wins and the other
  waits. Otherwise both are granted.
- A lane that has been granted holds until the other lane's request of the same step is granted too.
  Only then do both A0 stages load their next request. The lanes therefore stall together and stay on
  the same point, which keeps pixels x and x+2 in complementary banks.
- The row writer writes, in each cycle, every staged beat whose bank no granted lane reads. When the
  row writer is full (a beat waits at ``rf_`` for a staging register that is still occupied), it wins
  instead: its staged banks are written and every lane request that needs one of them waits.
- Out-of-frame corners need no bank and take part in no conflict.

Operand slot credits: a lane holds ``OPERAND_SLOTS`` credits. A grant takes one, and the slot returns it
once the lane has used the word for its ``SUBCYCLES`` cycles. So back-pressure on ``cor_`` can stop the
lanes at any point without losing a read. At C = 8 a slot is held from its grant to the end of its
second use, five cycles, and three slots keep a read every two cycles.

Lane
----

A lane consumes one operand slot over ``SUBCYCLES`` cycles, C channels a cycle, and keeps the slot's
fx, fy, point, half and pixel fields with the data. The stages are registered as follows (each fits
1.0 GHz at the slow corner with margin for the SRAM-free logic):

- L0: select the C channels of each corner from the head slot
- L1: ``h = 16a + (b - a) fx`` for both rows

The L0 select names one of ``OPERAND_SLOTS x SUBCYCLES`` positions (slot, then subcycle), which steps
by one on each issue and wraps after the last. It is kept as a one-hot ring register that rotates on
issue, in four copies, one for each corner word, so that L0 starts at a register with 8 x C loads and
no decoder. An assertion in the RTL holds every copy to the decode of the slot and subcycle counters in
every cycle after reset. Select and interpolation shared one stage until the first routed block, where
that stage was the worst setup path (-67.8 ps in signoff-1, and -42 ps at global route with the ring
in place, run grt-c4-13); L0 costs one cycle of latency and about 150 registers a lane.
- L2: ``v = 16 h0 + (h1 - h0) fy``, then ``s = (v + 128) >> 8``
- L3: products ``s_i l_i``
- L4: group sums of four products
- L5: shift, round, saturate, and collect the eight groups of the point

The left vector comes from ``dcs_left_ingress`` as four 64-bit beats (channels 0 to 7, 8 to 15, 16 to
23, 24 to 31) and is held in a two-entry buffer in the lane, one for the pixel in work and one for the
next. A point enters the result buffer only when it has room, and the lane stops using slots while the
buffer cannot take the points already in its pipeline. The buffer holds two pixels (16 points) at
C = 4, 18 points at C = 8 and 19 at C = 16.

Each pixel carries its own frame's shift from dispatch down the lanes, so a shift change between frames
applies from the first point of the new frame even while old results are still leaving.

Results leave in pixel order: lane A's pixels 4n and 4n+1, then lane B's 4n+2 and 4n+3, so a lane holds
both pixels of its pair until the other lane's pair has left. At C = 4 a point takes eight cycles, and
the other pair has left before the lane's next pixel needs room. At C = 8 and above a two-pixel buffer
would stall both lanes a few cycles in every four pixels, because the lane also needs room for the
first points of its next pixel while the other lane's last points leave: two points at C = 8 and three
at C = 16, where a lane makes its points twice as fast. These are the fewest with which every bench run
gives the rate of a four-pixel buffer (Throughput, below). The depth is then no power of two, so each
buffer pointer is an index and a wrap bit.

Rows and frames
---------------

Configuration. ``dcs_offset_ingress`` keeps two configuration entries, indexed by frame number mod 2.
It takes the configuration of frame N+2 only once dispatch has started the last pixel of frame N. The row
writer and the left ingress read the entry of the frame they are taking, and dispatch that of the frame
it is dispatching, so each unit switches W, H and the row base exactly at its own frame boundary.

Row writer. It writes rows in running order. The first beat of a frame waits until that frame's
configuration has been taken. It may take a beat of running row R only when every pixel of row R - 3 has
had all its reads granted (the slot of R - 4 is then free). A beat goes into the staging register of its
bank when that register is empty. A row is complete when its last beat has been written into its bank;
the writer takes no beat of the next row before that.

In the derivative ``aludra_dcs_c8`` only, the writer sends a beat to its bank one cycle after it takes
the beat from its input buffer. The bank's load, the word address and the data come from registers in
the writer, so the staging clock gate at each bank sees a register and not the writer's placement
logic. A bank whose load is on its way counts as occupied when the next beat is placed, when the row's
completion is judged and when the writer claims its banks ahead of the lanes. Each beat therefore
reaches its staging register one cycle later than in release 1.0, and each row is complete one cycle
later.

Left ingress. Beats pass from the ``lf_`` port register into a two-entry input buffer. The first beat of
a pixel leaves it into a holding register, and the second leaves when the pixel is written into the left
queue, whose writes alternate with the reads for the lanes. ``lf_tready`` is registered, and it is high
in the next cycle only when the beat that will then sit in the port register is sure to enter the
buffer. Release 1.0 judges that from the buffer's count after the cycle's push and pop. In
``aludra_dcs_c8`` only, the count includes the push but not the pop, because the pop is decided at the
left queue, at the far end of the block from the ``lf_tready`` register. When the push fills the buffer
and a beat leaves it in the same cycle, ``lf_tready`` is then low for one cycle in which 1.0 holds it
high.

Dispatch. Pixel (x, y) of running row R may start when row R + 1 is complete, or when y + 1 = H and row
R is complete. Rows below 0 and at H and above read as zero and count as present. Dispatch reads pixels
4n, 4n+2, 4n+1 and 4n+3 from the offset queue and gives them to the lanes as two pairs. W is a multiple of
4, so a row always holds whole groups of four. The pixel descriptor carries x, y, d, the eight offset
pairs, W, H, the shift, the row base and a flag for the last pair of a row. When the last pair of a row
has had all its reads granted, a pulse tells the row writer that the row's slot rules have moved on.

After reset the offset ingress drops pixel beats until a configuration beat, and the row writer and the
left ingress drop beats until a ``tuser`` beat.

Reset and clocking
------------------

``rst_n`` is synchronous. ``dcs_reset`` retimes it with two registers and drives two resets:

- the port reset, active from the edge after the second retiming register, for every ``tready``
  register, so that each ``tready`` is low one cycle before its logic is in reset
- the logic reset, one register later, replicated so that each region sees it a fixed three cycles after
  the pin

A ``tready`` register is cleared while either reset is active, so it also stays low for the cycle after
the logic leaves reset. doc/interface.rst gives the edges and the minimum assertion of three cycles. No
flip-flop has an asynchronous reset, because no ASAP7 scan flop has one.

Every register group with an enable is clock-gated through ``dcs_clock_gate`` (the kit's ICG cell, test
enable on ``scan_en``), and the enable of a group that has a reset includes the logic reset, so a gated
group is reset like any other. Datapath registers have no reset; their valid bits do.

The clock enters at the middle of the south edge. The tree has three parts, and every register sees
the same structure below the root:

- The gate level. Every clock gate drives its registers directly, at most 12 of them within 24 um
  (half perimeter). flow/pre_cts.tcl finds each ``dcs_clock_gate`` cell by its master, splits its
  registers by location into such groups, and gives every further group a copy of the gate on the same
  enable, test enable and clock, at the group's centre (ICGx3 for up to 6 registers, ICGx4 above). The
  136 gates of the netlist become 1,421 (cts-c4-17). The 211 registers without a gate are grouped the
  same way, and each of their 62 groups gets a tap buffer (BUFx4f) in place of a gate.
- The top. The tree builder buffers the root net alone (``-clk_nets clk``), with the gate and tap
  clock pins as its sinks and BUFx12f buffers. It builds an H-tree over 131 clusters of at most 12
  sinks within 20 um, with 7 buffers on every path. A gated net gets no tree of its own.
- The SRAMs. Each SRAM clock pin has a BUFx12f beside it, fed from the top one level above the net that
  drives the gates nearest it, so the SRAM is clocked one buffer and one gate ahead of its registers.
  That leaves room for the SRAM's 50 ps of input hold, and its address paths have about 250 ps of setup
  margin to give.

The scan chains are stitched again after the gate split, in order of each flop's clock group, so that
neighbours on a chain share a gate and the shift path between them sees almost no skew. The chains
still run west to east, 752 or 753 flops each.

The targets and their reasons, with the release run's figures (release-1, ``make signoff`` from a
clean checkout of commit 178e5e3; sign-off's figure, and the own check-clock on the global route of
the same layout, grt-c4-17, where it says so):

======================================== =============== ============================================== ==========================
Figure                                   Target          Reason                                         Measured
======================================== =============== ============================================== ==========================
Mean insertion delay at SS               at most 320 ps  7 BUFx12f stages of about 30 ps with their     298.3 ps, met
                                                         wire and one gate of about 50 ps; with 5% OCV
                                                         each 100 ps of unshared clock path costs about
                                                         10 ps of setup and of hold
Spread between registers at SS           at most 70 ps   the clusters of the top differ in load and     82.6 ps, missed
                                                         wire, and the gate level adds no depth         (sign-off's clock skew;
                                                                                                        76.5 ps at grt-c4-17)
Port registers from the mean, SS and FF  within 30 ps    the specification's 50 ps at sign-off, less    37.9 ps, missed; the
                                                         the estimate's error on routed clock wire      specification's 50 ps met
                                                                                                        (-34.8 ps at grt-c4-17)
Clock-pin slew at TT                     under 50 ps     the specification's 60 ps with margin          41.9 ps, met
======================================== =============== ============================================== ==========================

The two missed targets are the plan's own and lie inside the specification's limits. Their cause: the
clusters of the top tree differ in load. The offset ingress's port registers sit in a lightly loaded
corner and are clocked early (runs/2026-12-23-clock-tree.rst).

Clock wire follows the global router's rule: nets between clock buffers are routed on M4 to M7, and a
net that drives gate or register clock pins takes the signal layers, mostly M2 and M3, like any other
net. Those nets are kept short by the 12-pin and 20 to 24 um limits. Before the tree, the clock wire
model was fitted to sign-off's extraction of the routed clock nets of final-c4-16 (signoff-2):

====== ============================ =========================== ===========================
Class  Flow estimate                Extraction (signoff-2)      Estimate at global route
====== ============================ =========================== ===========================
Trunk  16.6 ps per 100 um (M5)      22.9 ps per 100 um          0.78 of the estimate
Leaf   28.0 ps per 100 um (signal)  42.6 ps per 100 um          0.73 of the estimate
====== ============================ =========================== ===========================

The placement estimate now models clock wire at 21.5 ohm and 0.157 fF per um, which matches the
extracted trunk nets per um of Steiner length (flow/parasitics.tcl). Leaf nets keep the signal model,
so the tree's leaf delays read low after the tree and are judged again on the global route, whose
estimate is slightly pessimistic on clock nets (runs/2026-12-23-rc-correlation.rst).

Throughput
----------

A lane makes one point every ``POINT_CYCLES`` cycles and the block one every ``16 / C``, so the peak is
0.5 points a cycle at C = 8. Row writes take no lane cycle at C = 8, since the lanes read every other
cycle. A conflict where the offset field breaks costs the losing lane one cycle, which the third operand
slot absorbs when it is isolated. The target is 0.4 points a cycle at C = 8 and moves in proportion with
C. The workload run of the testbench measures it.

Floorplan
---------

The block sits in a long, narrow slot between the feature extractor (north) and the update unit
(south). The die is 4:1 with its long edges north and south, and the core is sized by
flow/floorplan.py from the synthesized cell area so that cells and macros fill 46% of it at floorplan.

Macro area is 13,153 um2: eight banks of 16.72 x 84 um (11,236 um2), the left queue of 33.25 x 46.8 um
(1,556 um2) and the offset queue of 16.72 x 21.6 um (361 um2). With the planning estimate of about
5,500 um2 of cells, the core is (5,500 + 13,153) / 0.46 = 40,550 um2, close to 403 x 101 um. The
first synthesis at four channels (run synth-c4) gave 8,103 um2 of cells with the flip-flops counted at
their scan size, so the core is (8,103 + 13,153) / 0.46 = 46,210 um2, which is 433.3 x 106.7 um, in a
die of 435.5 x 108.8 um. The island is 90 um wide (172.7 to 262.7 um) and each pin channel 20 um.

The frozen RTL (23 December, with the lane's L0 stage) gives, at 46% starting utilization in the 4:1
outline, a die of 437.724 x 109.350 um (47,865 um2) and a core of 435.564 x 107.190 um (46,688 um2),
with 46.4% of the core filled at floorplan (run place-c4-5, make check-floorplan).

- The eight banks stand in one row along the north edge, in two halves around a central island of about
  90 um. The west half holds the parity-0 banks (0 to 3) and the east half the parity-1 banks (4 to 7).
- Banks stand in pairs, the left one mirrored, so that each pair's pins (all on the macro's left edge,
  on M4) face one shared pin channel of at least 15 um. The channel holds the staging and capture
  registers, the hold buffers on the SRAM inputs and taps.
- The island holds both lanes, the arbiter, the crossbar, dispatch, the row writer and the result merge.
  Each half sends 512 read bits into it, partly through the strip south of the banks on M2 and M4.
- The west end holds the left queue in the south-west corner, below the ``lf_`` pins, with its ingress
  logic between them. The east end holds the offset queue in the north-east corner, above the ``ofs_``
  pins, with its ingress logic between. Each queue faces the logic with its pin edge.
- The ``rf_`` pins stand on the north edge over the island, ``cor_``, ``clk`` and ``rst_n`` at the middle
  of the south edge, ``scan_in`` on the west edge and ``scan_out`` on the east edge.

Signals route on M2 to M7. The grid has M1 and M2 rails, straps on M5 and M6 every 10.8 um, M7 pairs
every 10.8 um, and straps on M8 (every 16.2 um) and M9 (every 32.4 um), which are the block's supply
pins. Each macro's M4 pins are joined to the grid by M5 straps of 0.216 um every 2.7 um. The M7 pitch
and the SRAM straps come from the IR analysis of the first routed block (runs/2026-12-23-grid.rst). Logic uses LVT first, SLVT only
where repair needs it, so that SLVT stays under 32% of cells.

RTL freeze
----------

The RTL is frozen from the commit "Lane: corner select in a stage of its own (L0) ahead of the
horizontal interpolation" of 23 December 2026. The first full pass called for two RTL changes, both
in the lane: the select ring (signoff-1's worst setup path) and the L0 stage (global route of the new
tree, grt-c4-13). After the freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit and in runs/.

Timing budgets
--------------

The clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup uncertainty, 5% OCV
derates on cells and nets and 10% on the SRAMs, whose views are typical only.

A1, arbiter to the SRAM pins. The SRAM takes 50 ps of setup, 55 ps with the derivative's check derate.
The request
registers and the arbiter sit at the centre of the island, and the outer banks' pins lie about 125 um in
x and 45 um in y away. The budget is 1,000 - 30 (uncertainty) - 55 (setup) = 915 ps for the request
register's clock-to-output, the arbiter's grant logic (about 250 ps), the address mux and about 170 um of
buffered wire on M4 to M7 (about 300 ps at SS), which leaves about 250 ps of margin for clock skew and
the hold buffers on the SRAM inputs.

In 1.0 and 1.1 the SRAM checks carry no derate, and the SRAM inputs have +95.8 ps of setup at SS and
+4.2 ps of hold at FF (bank 0's ``wd_in[111]``) on sign-off's parasitics (sram-r4-10, sram-r4-11).
With 10% on the checks the hold margin there would be -0.8 ps. The derivative's layout c8-route-6 has
+47.8 ps of setup at SS (bank 2's ``addr_in[6]``) and +10.4 ps of hold at FF (the offset queue's
``wd_in[19]``) with the derate, in both modes (c8-sram-6).

A2, SRAM to the capture register beside it. The read takes 218 ps (240 ps derated) and the register is
a few microns away, so A2 has more than half the cycle spare.

A3, capture registers to the operand slots. Each corner word is an eight-to-one select of 128 bits
whose inputs lie up to 125 um from the island. The select is decoded from registered bank numbers, so
the path is wire plus three mux levels, about 450 ps at SS.

Port budgets. The extractor streams have 400 ps of input delay and the update-unit streams 450 ps, each
counted from the mean clock arrival at the registers. Every input is registered within a few gate levels
of its pin, and every output comes straight from a register, so each port path holds about 500 ps of
wire and margin.

Flat timing. The block is one flat level with no hardened partitions, so sign-off timing is already flat
and no separate flat timing script is needed.

Timing exceptions
~~~~~~~~~~~~~~~~~

Sign-off times two modes from constraints/aludra_dcs.sdc, selected by ``SIGNOFF_MODE``:

- ``func`` at 1,000 ps holds ``scan_en`` at 0 by case analysis, so only the functional paths into the
  scan flops are timed.
- ``shift`` at 10,000 ps reads constraints/aludra_dcs_shift.sdc after it, which frees ``scan_en``
  again, so that the chains, the opened clock gates, the capture paths and the change of ``scan_en``
  itself are timed, with 4,000 ps budgets on every port. ``scan_en`` reaches every scan flop and the
  1,421 clock gates through a buffer tree of about 1.07 ns at SS, and its setup slack is +4.78 ns at
  SS (signoff-timing-base). Release 1.0 held it at 1 here, so no sign-off mode timed it.

The flow itself times a third set (``SIGNOFF_MODE`` unset): the functional clock with ``scan_en`` free,
so that hold repair covers the shift paths as well. There ``scan_en`` gets a multicycle path of ten
periods for setup and keeps its hold check at the same edge. This holds because ``scan_en`` is a static
test-mode input that changes only between shift and capture at the 100 MHz shift clock, and the shift
mode of sign-off times that change at its own 10 ns period. The exception never reaches sign-off.

Verification
------------

The C model in model/ is the reference. Its self-test holds it to hand-worked values (rounding ties of
both signs, saturation at both ends, shifts 0, 1, 2 and 15, a disparity of -1.0, out-of-frame corners
and the vertical clamp). Its case generator writes the inputs and expected beats of every bench run into
tests/cases/.

The testbench tb/aludra_dcs_tb.sv was written from this specification and doc/interface.rst, not from
the RTL. It compares every ``cor_`` beat with the model in twelve runs:

============== ================================================================================
Run            What it covers
============== ================================================================================
workload       synthetic stereo scene at W = 256 (textured right rows, a disparity step, offsets
               with breaks), ``rf_`` at exactly the minimum lead of 2W - 64 pixels; gives the rate
lead_max       ``lf_`` sends only while ``rf_`` is held, so ``rf_`` leads by up to 3W
stalls (2)     random gaps on every stream and random ``cor_tready``
conflicts      offsets that put the two lanes on the same banks on most points
edges          W from 16 to 256, H of 1 to 5, every shift class, disparities 0x7FFF, 0x8000 and
               0xFFF0, samples on and past every frame edge, vertical offsets past the clamp
frames         back-to-back frames with W and shift changes, ``rf_`` two rows ahead, a 16 x 260 frame
heights        H = 17, 18, 19 and 20 back to back at W = 256
reset_mid      reset of the block alone in mid-frame while the sources keep running
reset_restart  reset between the three streams' frame starts, then a common restart
reset_random   random inputs, a reset of minimum length (three cycles), an access in the first
               cycle after it
peak           no conflicts and ``cor_tready`` high: at most 0.5 x C/8 points a cycle
============== ================================================================================

Every run also asserts that no transfer completes while the logic behind a port is in reset, that
``tready`` rises no earlier than edge m+3, that ``ofs_tready`` is high at edge m+4, and that a stalled
``cor_`` beat holds. At four channels the workload gives 0.2499 points a cycle (0.4998 scaled to eight
channels). The first result leaves 36 cycles after the first pixel beat at four channels when right
rows 0 and 1 and the left vectors of pixels 0 to 3 have been taken before that beat, ``ofs_`` then
sends a beat every cycle and ``cor_tready`` is high. The peak run measures it so, with 64 left vectors
in place (sign-off bench run of the RTL of 23 December, with the L0 stage; 35 before it), and gives
36 for release 1.1 as well (signoff-eco1e).

The sign-off tool's function checks run in CI: bench, coverage (100% of lines, 96.7% of branches in
signoff-2) and mutants (28 of 30 over all modules, 18 of 20 in control logic). The surviving mutants are a width bit
that legal W never sets, a read-serve term that changes timing only, a row-distance bit that legal
streams never reach, and a term that adds a one-cycle gap to ``lf_tready`` at a frame end, for which
the specification gives no rate. The project's own four-state simulation shows no output unknown after
reset. Gate-level simulation, equivalence and the layout and timing checks run in the full sign-off run
and are recorded in runs/.

Eight-channel derivative
------------------------

``aludra_dcs_c8`` is this design at eight channels a cycle, for a product that needs 0.4 points a cycle
without scaling. It computes what release 1.1 computes, bit for bit, so its results lie in -127 to 127.
The ports, the ten macros, the clock, the modes, the port budgets, the edges of each interface and the
timing, layer and IR limits are release 1.0's. Its own are the channel count, the top module's name,
the outline, the island width, the M9 strap offset and three RTL changes, in the row writer and the
left ingress (Rows and frames) and in the lanes' result buffers (Lane).

Sources
~~~~~~~

The derivative has no sources of its own in rtl/. derivative/c8.mk copies rtl/, tb/, model/ and tests/
to build/c8/source and applies, with no fuzz, release 1.1's lane and model patches from eco/eco1 and
then the patches in derivative/c8 in name order:

======================== ==========================================================================
Patch                    Change
======================== ==========================================================================
``rtl_channels``         ``CHANNELS_PER_CYCLE`` is 8
``rtl_left_ready``       ``lf_tready`` leaves the cycle's pop out of the buffer count
``rtl_result_depth``     each lane's result buffer holds 18 points (Lane)
``rtl_staged_load``      the row writer sends the staging load, address and data from registers
``rtl_top_name``         the top module is ``aludra_dcs_c8``, with 1.0's ports
``tb_c8``                the bench instantiates ``aludra_dcs_c8`` and reads the copy's cases
======================== ==========================================================================

The copy is made again whenever a source file or a patch changes. ``make c8-function`` runs the copy's
model self-test, writes its cases into the copy and compares them with 1.0's cases, from which they may
differ only where 1.0 gave -128. Each flow stage runs as ``make c8-STAGE`` in flow variant c8 with
flow/config_c8.mk, which reads 1.0's flow/config.mk and replaces only the design name, the source list
and the outline. 1.0's sources, configuration and frozen outline are untouched, and 1.0 rebuilt from
floorplan with the derivative's floorplan and grid scripts gives a netlist and DEF that hash as
release-2's (rebuild-2). An RTL change that only the derivative needs goes into its own patches, with
the run that called for it (runs/2026-12-24-c8-placement.rst).

Size
~~~~

Eight channels double each lane's interpolation, product and group-sum logic, L5 saturates two groups
a cycle, and each lane has three operand slots instead of two.

====================================== ===================== ==========================================
Figure                                 Plan                  Measured
====================================== ===================== ==========================================
Synthesized cells, macros included     67,402 (synth-c8)     65,303 (c8-synth-1), 64,586 with the
                                                             staged load (c8-place-2), 64,849 with
                                                             18-point results (c8-place-6)
Placed cells                           about 72,000          64,559, 0.90 of the plan (c8-place-1)
Registers                              about 13,800          13,806 scan flops (c8-place-1)
Registers behind clock gates                                 13,607 behind 130 gates (c8-place-1)
Scan chain length                      about 860             862 and 863 (c8-place-1)
Cell area, flip-flops at scan size     about 11,300 um2      10,377 um2 (c8-place-1), 10,353 um2
                                                             (c8-place-3), 10,420 um2 with 18-point
                                                             results (c8-place-6)
SLVT share                             at most 32%           13.0% (c8-place-1)
====================================== ===================== ==========================================

The locked cell limit, 144,000, is twice the planned 72,000, as 1.0's is twice its 50,000.

Outline
~~~~~~~

Until an outline is frozen, flow/floorplan.py sizes a 4:1 die so that the cells, each flip-flop counted
at its scan twin's size, and the macros fill 46% of the core, with four rows (1.08 um) from core to die
on every side. The core height is rounded to whole rows and the width to sites. The plan's 11,300 um2
of cells gave (11,300 + 13,153) / 0.46 = 53,160 um2, about 460 x 115 um. The netlist with both RTL
changes (c8-place-3) has 10,353 um2 of cells:

- core area (10,353 + 13,153) / 0.46 = 51,100 um2
- a 4:1 die of 114.38 um height has a core of that area, 112.22 um high, which rounds to 416 rows of
  0.27 um, or 112.320 um
- core width 51,100 / 112.320 = 454.950 um
- die 457.110 x 114.480 um (52,330.0 um2), core 454.950 x 112.320 um

We froze these numbers in flow/config_c8.mk (``DIE_AREA`` 0 0 457.110 114.480, ``CORE_AREA`` 1.080
1.080 456.030 113.400), and from then on the script only reports the utilization that they give. The
die is 9.3% larger than 1.0's (47,865 um2), and its area is the derivative's locked die-area goal.
The netlist with 18-point result buffers has 10,420 um2 of cells and fills 46.5% of the frozen core at
floorplan, tap cells included (c8-place-6, ``make c8-check-floorplan``, which ``make test`` runs).

Floorplan
~~~~~~~~~

The arrangement is 1.0's (Floorplan), built by the same script from the netlist. Only the island grows,
from 90 to 130 um, because it holds both eight-channel lanes. The island width and the pin channel are
settings of the script (``FLOORPLAN_ISLAND``, 90 um unless set, and ``FLOORPLAN_PIN_CHANNEL``, 20 um
unless set and never under 15 um), and flow/config_c8.mk sets the island to 130 um. The script narrows
the island when an end could not hold its queue with 12 um beside it, and stops below 60 um.

Each bank half is 4 x 16.72 + 2 x 20 = 106.88 um wide. With the island centred in the frozen core, the
halves span 55.6 to 162.5 um and 292.5 to 399.4 um of the core, so each end keeps 55.6 um for its queue
(33.25 um for the left queue, 16.72 um for the offset queue) and its ingress logic. Every bank stands
20 um further from the centre than in 1.0, which the island-to-bank budget below pays for. The floorplan
check on c8-place-1 measured 129.94 um between banks 3 and 4 and 20 um pin channels, and found every
pin on its edge.

The M9 pairs (one VSS and one VDD strap every 32.4 um) are the block's supply pins, and 1.0's worst
static drop was at the offset queue (1.51%, signoff-3). In a wider core, 1.0's offset of 8.0 um leaves
the offset queue without a pair. The script therefore moves the offset from 8.0 um in steps of 0.4 um
until a pair lies at least 1 um inside each queue, and flow/pdn.tcl reads it. For 1.0 the first value
already does, so 1.0's grid is unchanged. The derivative's offset was 19.6 um at c8-place-1, with pairs
at x 19.88 to 23.88 um over the left queue (1.08 to 34.33 um) and at x 441.08 to 445.08 um over the
offset queue (439.78 to 456.50 um), and it is 18.8 um in the frozen outline (c8-place-3).

Island-to-bank paths
~~~~~~~~~~~~~~~~~~~~

Every path from the island to a bank ends at the SRAM's inputs (the A1 address, enable and write
enable), at the enable of the bank's staging clock gate or at the staging registers. ``make
c8-bank-paths`` (scripts/report_bank_paths.tcl) gives the worst setup path into each of the three for
every bank, at SS with an ideal clock, on the parasitics of placement or of the global route. We budget
these paths from 1.0's own figures and not from wire estimates. The same report on 1.0's placement
(rebuild-2), against 1.0's sign-off (signoff-baserel), gives what 1.0 lost from placement to sign-off:

=================== ====================== ============================ ==========
Endpoint            1.0 placed (rebuild-2) 1.0 signed off               Lost
                                           (signoff-baserel)
=================== ====================== ============================ ==========
SRAM inputs         +159.1 ps              +95.8 ps                     63 ps
Staging gate        +368.9 ps              +6.48 ps (bank 2, the        362 ps
                                           block's worst path)
Staging registers   +261.8 ps
=================== ====================== ============================ ==========

The staging gate loses the most because its clock pin is earlier than the registers'. A derivative path
therefore needs more placed slack than 1.0 lost, 63 ps into the SRAM inputs and 362 ps into the staging
gate. With 1.0's RTL (c8-place-1) the staging gate had +291.3 ps, 77.6 ps less than 1.0 at the same
stage, and would have ended near -70 ps at sign-off. Its enable came from the row writer's placement
logic across the whole distance to the bank. The derivative takes the staging load out of that
one-cycle path, and the writer sends it from a register together with the address and the data (Rows
and frames). The write data was already staged a cycle ahead, so neither the A1 path nor the four-cycle
read path changes.

=================== =========== =========== =========== ===========================
Endpoint            c8-place-1  c8-place-2  c8-place-3  c8-place-3 less 1.0's loss
=================== =========== =========== =========== ===========================
SRAM inputs         +153.5 ps   +111.6 ps   +106.4 ps   about +43 ps
Staging gate        +291.3 ps   +779.1 ps   +775.7 ps   about +413 ps
Staging registers   +219.7 ps   +387.0 ps   +385.1 ps
=================== =========== =========== =========== ===========================

The last column is an estimate. The SRAM inputs are now the tightest of these paths, at c8-place-3 from
bank 7's staging flag through the arbiter to bank 0. The outline was frozen from c8-place-3, ahead of
the globally routed pass. On that pass's global route (c8-route-1, propagated clock) the SRAM inputs of
bank 0 had +14.4 ps, the staging gates at least +467.1 ps and the staging registers at least +269.2 ps
(runs/2026-12-24-c8-route.rst). Sign-off then met setup everywhere, with +5.6 ps at SS on a lane path
(signoff-c8-1), so no island-to-bank path is the block's worst. The bank 0 address path launches from a
register whose clock arrives 98 ps after the SRAM's, on the tree's late east branch (Clock and scan).

With the staged load, the block's worst path at placement was ``lf_tready``, at -62.0 ps
(c8-place-2). It runs from the input buffer's count through the left queue's pop logic at the west end
(x 55 to 77 um) and back to the ``lf_tready`` register at x 365 um. The same path was 1.0's worst at
placement, at +22.9 ps (rebuild-2). The derivative leaves the pop out of the count (Rows and frames),
and ``lf_tready`` then had +17.9 ps (c8-place-3). The worst path of c8-place-3 is lane a's product
register (``stage3_product[126]`` and ``[127]``, -21.6 ps, TNS -22.9 ps), which the repairs after the
tree and at global route cleared (+9.8 ps at global route, c8-route-1).

Power grid
~~~~~~~~~~

The grid is 1.0's (Floorplan) with the M9 offset above and three additions, each set in
flow/config_c8.mk and placed by flow/floorplan.py from the macro positions, so 1.0's grid is unchanged.
The first routed pass drew 86.8 mW on the workload and dropped 2.19% on VDD and 2.24% on VSS
(signoff-c8-1), over the 2% limit. Its worst points lie where cells between a macro's edge and the
nearest M5 pair are fed from one side of their M1 and M2 rails, up to 9.95 um from the pair, and the
drop along a rail fed from one end is four times that of a rail of the same length fed from both
(runs/2026-12-24-c8-ir.rst). The additions are:

- An M5 pair 1.5 um beside every macro edge that faces cells and whose nearest pair lies more than
  4.0 um away (``FLOORPLAN_EDGE_GAP``), six pairs in this floorplan.
- An M7 pair over each queue midway between the regular pairs (``FLOORPLAN_QUEUE_M7``). With the edges
  fed, the offset queue was next at 1.79%.
- M8 pairs every 8.1 um in place of 16.2 (``FLOORPLAN_M8_PITCH``). M8 carries no signal, since routing
  stops at M7, so this costs no track.

scripts/ir_placed.tcl with sign-off's power table reads within 0.02 points of sign-off on the same
routed database (2.17% and 2.23% against 2.19% and 2.24%). On that database the new grid gives 1.39%
and 1.32%, with the worst point in the island (grid-trial-5), and on the derivative's new tree
(c8-route-2, after the tree) 1.15% and 1.04% with the same power table, or 1.42% and 1.35% with an
activity of 0.2 on every net. The floorplan check holds the three additions on the database.

Clock and scan
~~~~~~~~~~~~~~

The gates and taps are built as 1.0's (flow/pre_cts.tcl), and the derivative has 13,950 scan flops
in 16 chains of 871 and 872 (c8-route-1). Above the gates its tree is built differently, because in a
4:1 outline with SRAM columns the tree builder left leaves at the die's ends on long wire: on the first
pass the offset ingress's port registers arrived +57.3 ps after the mean against the plan's 30 ps
(runs/2026-12-24-c8-clock.rst). The gates and taps are grouped to leaves of at most six within 30 um
with a buffer at each centre, every clock net below the root is padded to six pins with dummy loads,
branch buffers may be placed over a macro and are then legalized beside it, and a tree buffer that
hangs more than 100 um from its driver gets a repeater 10 um from the driver. After the tree of
c8-route-2 the port registers lie within +29.0 ps at SS, +19.0 ps at FF and +22.6 ps at TT of the mean,
and the worst clock-pin slew at TT is 29.7 ps. On the global route's parasitics they lie within 27.1 ps
at SS. That tree hung a repeater on every branch longer than 50 um. On the netlist with four-pixel
result buffers it put the left ingress's data registers at the west end +35.2 ps from the mean at SS
(c8-cts-5): their branch crossed two repeaters, one on the first level of the west half, and each
repeater is a stage of 18 to 25 ps, more than the wire delay that it saves on a hang under 100 um
(port-lat-1), so repeaters now go only on hangs beyond 100 um. Matching repeaters on sibling branches
(c8x-cts-1) and repeaters at the middle of the hang (c8x-cts-2) did not narrow the spread
(runs/2026-12-25-c8-route-5.rst). In the current layout, c8-route-6, the port registers lie within
+29.4 ps at SS, +20.8 ps at FF and +23.2 ps at TT of the mean after the tree, the skew at SS is 56.8 ps
and the worst clock-pin slew at TT 30.6 ps (check-clock-c8-route-6).

Each copy of a clock gate shares its gate's test enable, so one buffer of the placement's
``scan_en`` tree came to drive up to 98 test-enable pins in a box of about 8 x 8 um. Routed, such a
net is a chain of pins and vias: in c8-route-3 a BUFx24 drove 97 gate copies at 20.3 ps and the last
pin saw 429.6 ps at FF, against the 320 ps limit (se-trace-1). Before the enable repair that follows
the gate copies, flow/pre_cts.tcl therefore splits every net that drives a test-enable pin (``SE`` of a
gate or of a scan flop) and has more than 16 loads into groups of at most 16 pins within 40 um, each
behind a BUFx4f at its centre (``ENABLE_FANOUT``, ``ENABLE_SPAN`` and ``ENABLE_BUFFER`` in
flow/config_c8.mk). Only these nets change, because a fanout limit in the constraints binds every net
in the later repairs (c8-grt-4). In c8-cts-6 the split took 355 of the 365 test-enable nets, the
widest with 215 loads, and added 1,365 buffers. ``scan_en`` is held by case analysis in functional
mode, and in shift mode the extra stage falls within its 4,000 ps budget.

Throughput
~~~~~~~~~~

A lane reads every other cycle, so the banks see twice 1.0's read rate and the row writer finds fewer
free bank cycles. The peak is 0.5 points a cycle and the target 0.4, unscaled. The derivative's limits
hold the bench's channel count at 8 and its rate at 0.4 or more. The figure of record is the
derivative's sign-off bench run, 0.4989 points a cycle on the workload at 8 channels (signoff-c8-6).
The peak-rate bench (tests/peak_rate) gives 0.5000 at W = 256 with no bank conflicts and ``cor_tready``
high (peak-rate-3), and ``make test`` holds it to at least 0.495. Bench runs on the copy outside
sign-off gave (runs/2026-12-24-c8-placement.rst, runs/2026-12-25-c8-result-buffer.rst and
runs/2026-12-25-c8-route-6.rst):

=================================== ======================== ====================
Copy                                Workload                 Peak run
=================================== ======================== ====================
without the two timing patches      0.4834 points a cycle
with the staged load                0.4784 points a cycle
with both                           0.4793 points a cycle    0.4840
with both and 18-point results      0.4989 points a cycle    0.4996
=================================== ======================== ====================

At 16 channels the workload gives 0.8165 points a cycle with 19-point result buffers, as with
four-pixel ones, against the proportional target of 0.8, and 0.7534 with two-pixel ones (c16-bench-1,
c16-bench-2). The locked bench's heights run fails there on a gap of 1,326 cycles between frames, with
19, 20 and 32 points alike (c16-bench-2); 16 channels is not built.

Verification
~~~~~~~~~~~~

The derivative runs the locked bench on its copy, and sign-off's mutant run on that bench caught 27 of
30 (signoff-c8-1). Two survivors are in the left ingress's ``tready`` logic, whose timing the locked
bench does not measure, so the left ingress has a unit bench of its own (tests/left_ingress, ``make
test-left-ingress``). It checks the ``lf_`` behaviour that doc/interface.rst states for the
derivative: three beats in every four cycles with beats back to back, the first three beats of a burst
at consecutive edges, no gap at a frame end when the next frame's configuration beat came at least two
edges before the frame's last beat, and the wait for it when it came later, with every beat's data and
order. ``make left-ingress-mutants`` applies each of the two mutants to a copy and passes only when the
bench passes on the real unit and fails on both. Both targets run in ``make test``.

The peak rate has a top-level bench of its own beside the locked one (tests/peak_rate, ``make
test-c8-peak-rate``), because the locked bench's peak run accepts any rate from 0.45 to 0.5. ``make
c8-peak-rate-unmended`` runs it on a copy with two-pixel result buffers and passes only when it fails
there on the rate alone. Both run in ``make test``.

The third survivor, ``frame_width[1]`` stuck at 0 in the row writer's last-column subtraction, is
equivalent. The specification allows only widths that are a multiple of 4 (16 to 256), so bits 1 and 0
of W are 0 in every legal configuration, and no legal stream can tell the mutant from the design.

Sign-off's mutant figure stays as the locked bench measures it, with the three survivors listed.

Views and sign-off
~~~~~~~~~~~~~~~~~~

The hand-off cell is ``aludra_dcs_c8`` in the LEF, Liberty, GDS and netlist, so that a library holding
both blocks cannot mix their views. The derivative has 1.0's ECO round on sign-off's parasitics
(``make c8-eco``, variant ``c8_eco``) and then a second round on the first round's sign-off parasitics
(variant ``c8_eco2``, ``ECO_ROUNDS = 2``), since the first round's repairs on its own estimate left a
few picoseconds of setup and hold on c8-route-5 (signoff-c8-5q); on c8-route-6 the second round
found nothing to repair and kept the first round's block (c8-eco2-6). The round also splits signal nets
that break the slew or capacitance limit on sign-off's parasitics into groups of at most 8 pins within
30 um, because ``repair_design`` judges changed nets on wire load models once the SPEF is read.
``make c8-views`` writes the views of the second round's layout to build/views-c8_eco2. ``make c8-views-update`` copies them to views/c8, and no target of the derivative
writes 1.0's or 1.1's views. signoff/aludra_dcs_c8.toml signs the ECO's layout off against the
derivative's own limits, and ``make signoff`` runs the derivative's whole round (``make
c8-signoff-round``) after release 1.1. ``make test`` runs the derivative's bench on its copy, sign-off's
early run on its synthesized netlist (``make test-c8``), its floorplan check on its placed database
(``make c8-check-floorplan``) and the left ingress's unit bench.

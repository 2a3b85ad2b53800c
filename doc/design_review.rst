Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a
second set of cases was later worked through the plan and the requirements by reading alone. Each row
gives the failing case, its severity, the fix, and the test or run that covers it. The status of each
covering test is in runs/ and in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Registers in the pin channel ahead of the SRAM inputs made the read path five cycles, and a slot
       held seven cycles capped the pair at 0.43 points a cycle.
     - serious
     - The arbiter drives the SRAM address, enable and write enable with no register between. Write data
       is staged a cycle ahead in the bank. A1 is budgeted for the trip to the outer banks.
     - Workload run (rate); placed SS setup on the SRAM pin endpoints; the first-result latency printed
       by the bench.
   * - 2
     - An extractor sending both streams row by row deadlocks at pixel 64, because pixel (0, 0) needs
       right row 1 and the left queue holds 64 pixels.
     - serious
     - ``rf_`` never waits on ``lf_`` and must be able to lead it by 2W - 64 pixels, stated in
       doc/interface.rst.
     - Workload run at W = 256 with exactly the minimum lead; a run with the largest lead.
   * - 3
     - A W change between frames let the row writer take the next frame's first row with the old W.
     - serious
     - A configuration beat opens every frame. The row writer and left ingress hold the first beat of a
       frame until its configuration has been taken. Each pixel carries its frame's W, H and shift.
     - Back-to-back frames with a W and shift change and ``rf_`` two rows ahead.
   * - 4
     - After a reset of the block alone in mid-frame, ``ofs_`` had no frame mark and stayed misaligned.
     - serious
     - The configuration beat marks the frame on ``ofs_``. After reset the offset ingress drops pixel
       beats until a configuration beat.
     - Reset of the block alone in mid-frame with all sources running.
   * - 5
     - Ring slots restarted every frame, which cost 2W to 4W idle cycles a frame and hung at H = 18.
     - moderate
     - Slots follow a running row number across frames. Rows at H and above read as zero and count as
       present.
     - Back-to-back frames at H = 17, 18, 19 and 20.
   * - 6
     - ``tready`` was high in the first cycle of internal reset, so a beat entered logic being reset.
     - moderate
     - Every ``tready`` register is cleared one cycle ahead of the logic behind it and for one cycle after.
     - Bench assertion in every reset run that no transfer completes while the logic is in reset.
   * - 7
     - The per-lane peak rate was stated as twice the block's.
     - moderate
     - A lane makes one point every 32/C cycles and the block one every 16/C.
     - Peak-rate run: at most 0.5 points a cycle at 8 channels.
   * - 8
     - At 16 channels the lanes drifted onto different points and collided, short of 0.8.
     - moderate
     - The lanes stall together, and the writer writes every free bank of its row's parity in a cycle
       that it wins.
     - Workload run at the chosen channel count.
   * - 9
     - A trunk from the south-edge middle skewed the port registers at both ends by about 100 ps.
     - moderate
     - The tree builder balances from the root with the clock wire model on M5; an H-tree only if that
       misses.
     - Skew script after the tree; the clocks items of the sign-off run.
   * - 10
     - The locked cell limit of 100,000 read as three times the plan once the 1.5 synthesis ratio applies.
     - moderate
     - None. The planned 50,000 is an estimate that settings move by half. Placed cells are reported
       against 50,000 and the channel count is set to come nearest to it.
     - Cell count at every synthesis and placement in runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A reset after ``ofs_`` had taken frame N+1's configuration, but before ``rf_`` and ``lf_`` started
       frame N+1, paired frame N+1's features with frame N+2's offsets for good.
     - serious
     - No frame number exists on the streams, so the block cannot tell. doc/interface.rst now requires
       the neighbours to restart all three streams at one common frame after such a reset, and states
       the case in which a reset alone realigns by itself.
     - Reset run between the three frame starts, with the neighbours restarting.
   * - 12
     - The disparity's signedness was not defined, so model and RTL could agree on one reading and the
       update unit use the other.
     - moderate
     - The disparity is signed two's complement Q12.4, in the port table and in Function.
     - Edge run with disparities on both sides of zero, 0xFFF0 among them.
   * - 13
     - The first points of a new frame could use the previous frame's shift while old results drained.
     - moderate
     - Dispatch attaches its frame's shift, W and H to each pixel and they travel down the lanes.
     - Back-to-back frames with a shift change and no gap.
   * - 14
     - Memories used the frame row for the slot while Rows and frames used a running counter, which broke
       frames whose height is not a multiple of four.
     - serious
     - Bank and address use the running row number, passed to the address units as the frame's row base.
     - Back-to-back frames with H mod 4 = 1, 2 and 3.

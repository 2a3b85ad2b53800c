Clock tree on the 4-channel placement
=====================================

Runs cts-c4-1 to cts-c4-7 start from the placement of place-c4-1 (50,636 cells) and use the
repository's config with 8 threads. The tree builder itself takes under a minute. Everything else
in the stage is the post-CTS hook: SRAM clocks, the SDC read again with the built tree, and setup
and hold repair at both corners.

Crash on reading the SDC again (cts-c4-1)
-----------------------------------------

OpenSTA stopped with a segmentation fault as soon as the hook read the SDC::

    Signal 11 received
     2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
     4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

Setting the loads port by port in a scratch session showed the cause. Once the power grid exists,
``get_ports *`` also returns ``VDD`` and ``VSS``, and ``set_load`` on a supply port crashes once
the timing graph has been built. Earlier stages read the SDC before the grid or before any timing,
so they never met it. The SDC now sets the load on ``all_inputs`` and ``all_outputs`` only.

Register tree behind a delay chain (cts-c4-2)
---------------------------------------------

The tree builder treats the 131 clock gates as macros and puts the 142 ungated registers on a
tree of their own, ``clk_regs``, behind a chain of eleven delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 133 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 142 sinks.

The chain overshoots. At SS the ungated registers arrive about 60 ps after the mean of all
registers, and ``make check-clock`` failed on this tree::

    registers 11294, insertion delay mean 358.1 ps, least 293.9, most 420.6, skew 126.7 ps
    FAIL  port registers: 969, worst +61.7 ps from the mean at u_offset_ingress.buffer_count[1]$_SDFF_PP0_, limit 30 ps

``-delay_buffer_derate`` 0.5 and 0.3 gave the same tree. ``-no_insertion_delay`` put the same
registers 131 ps before the mean. The hook now measures the chain's registers against the mean
and removes delay buffers from the end of the chain, one for each stage delay of excess. Its first
version (cts-c4-3) read arrivals before any timing update and stopped on an empty path.

SRAM clocks (cts-c4-2 to cts-c4-6)
----------------------------------

The hook hung each SRAM clock pin on the nearest leaf of the register tree. Four SRAMs landed on
one leaf, and that net took 192 ps of wire delay, so the registers on it missed hold by 258 ps and
10,081 endpoints missed hold within the margin. We stopped the run in hold repair.

A clock buffer of its own for each SRAM, fed from the register tree, removed the wire but left
the SRAMs 150 ps after the bank's gated staging registers. With the SRAM's 50 ps of hold the write
data missed by 117 ps, and hold repair stalled (cts-c4-5, stopped)::

     6520 |       0 |    5177 |            0 |    +3.0% | -94.591 | -78167.586 | g_bank[6].u_bank.u_sram.u_macro/wd_in[72]

The SRAM buffers are now fed from the nets of the tree that drive the clock gates nearest each
macro, so an SRAM is clocked with the gated clocks and ahead of the registers behind them.
Before repair, 2,976 endpoints missed hold (below zero) and the worst was -105 ps.

Hold buffers (cts-c4-6)
-----------------------

With a hold margin of 15 ps, 8,843 endpoints needed repair, most of them scan inputs, and repair
stopped at the resizer's buffer limit::

    [INFO RSZ-0032] Inserted 11862 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The platform bars every ``xp`` cell, which includes the hold buffers ``HB1xp67`` to ``HB4xp67``,
so only ``BUFx2`` was left for hold. The hook frees the HB cells for its repair, and the hold
margin is 10 ps.

Results
-------

=========== ============================================ ========= ============= ===============
Run         Change                                       Setup WNS Hold misses   Outcome
=========== ============================================ ========= ============= ===============
cts-c4-1    stock hooks                                  n/a       n/a           SIGSEGV in SDC
cts-c4-2    supply ports out of ``set_load``             +3 ps     10,081        stopped in hold
cts-c4-4    delay chain trimmed (2 of 11)                +10 ps    10,090        stopped in hold
cts-c4-5    own SRAM buffers on the register tree        n/a       4,173 (< 0)   stopped in hold
cts-c4-6    SRAM buffers fed beside the clock gates      +10 ps    8,843         RSZ-0060
cts-c4-7    HB cells free, hold margin 10 ps             +7.8 ps   6,828         5,572 buffers
=========== ============================================ ========= ============= ===============

Setup WNS is at SS with parasitics estimated from placement, after repair where the run got that
far. Hold misses count endpoints within the hold margin at either corner before hold repair,
except where marked. cts-c4-7 ends with a worst hold slack of +9.8 ps, cell area up 2.8% from
the hold buffers, and 4_cts.odb is its result. The hook now also stops hold repair at a tenth of
the cell count in buffers. cts-c4-7 stayed under that, so its result stands.

The tree still misses the port rule. ``make check-clock`` on cts-c4-7 reads::

    slow corner, parasitics estimated from placement
    registers 11294, insertion delay mean 358.9 ps, least 293.9, most 418.5, skew 124.6 ps
    FAIL  port registers: 969, worst +45.3 ps from the mean at u_offset_ingress.buffer_count[1]$_SDFF_PP0_, limit 30 ps
    fast corner, parasitics estimated from placement
    registers 11294, insertion delay mean 213.5 ps, least 174.1, most 263.0, skew 88.9 ps
    FAIL  port registers: 969, worst +48.6 ps from the mean at u_offset_ingress.buffer_count[1]$_SDFF_PP0_, limit 30 ps

At SS the 969 port registers span -30.5 to +45.3 ps around the mean. Above +30 ps are five
ungated registers (``buffer_count``, ``buffer_tail`` and ``ofs_tready`` of the offset ingress and
``buffer_tail`` of the left ingress), and below -30 ps four registers of the offset ingress's
``g_entry[1]``, by at most 0.5 ps.

The trim judges the chain by the late arrival of its registers' mean (+23.5 ps, one buffer),
while the port rule takes each register's own midpoint, and the worst port registers sit on the
far leaves of ``clk_regs``. The SRAMs arrive 44 to 102 ps before the register mean at SS. Both
are open: the trim should aim at the worst port register, and the gated trees (294 to 419 ps)
need balancing before the rule can pass.

Port registers against the mean (cts-c4-8 to cts-c4-12)
-------------------------------------------------------

These runs start from the build's current placement, which has 11,684 registers, 461 of them on
port paths (969 in cts-c4-7). cts-c4-8 to cts-c4-10 and cts-c4-12 build the tree and run the
post-CTS hook up to the second SDC read, without timing repair, and
``scripts/check_clock_tree.tcl`` then measured each result at SS and at FF. cts-c4-11 is the
whole stage on 4 threads.

With the hooks of cts-c4-7, this placement passes the port rule, but with 4.1 ps to spare at SS
and 1.4 ps at FF (cts-c4-8, the same figures as the build's own ``4_cts.odb``)::

    registers 11684, insertion delay mean 384.8 ps, least 328.8, most 452.9, skew 124.0 ps
    pass  port registers: 461, worst +25.9 ps from the mean at u_left_ingress.port_user$_DFF_P_, limit 30 ps
    registers 11684, insertion delay mean 229.2 ps, least 195.1, most 277.9, skew 82.8 ps
    pass  port registers: 461, worst -28.6 ps from the mean at u_left_ingress.port_data[15]$_DFF_P_, limit 30 ps

Sorting the port registers by the net that clocks them shows the cause. Behind one clock gate
the registers of a leaf net lie within 2 to 4 ps of each other, but each gated port tree arrives
as a whole, early or late:

=============================== ===== ================ ================
Port registers (cts-c4-8)       Count SS, ps from mean FF, ps from mean
=============================== ===== ================ ================
``u_left_ingress`` port clock   128   -23.2 to -13.3   -28.6 to -22.3
``u_left_ingress.port_user``    1     +25.9            +15.6
``u_offset_ingress`` port clock 129   -22.9 to -16.0   -18.4 to -12.8
``u_row_writer`` port clock     129   +9.0 to +20.0    -2.0 to +9.1
``u_result_merge`` output clock 65    +20.8 to +22.0   +12.2 to +13.3
ungated (``clk_regs``)          9     -5.3 to +13.2    +0.6 to +16.7
=============================== ===== ================ ================

The tree builder balances the clock pins of the gates, which it takes for macros, and not the
registers behind them, so the depth and wire of each gated tree show up whole at its registers.
The two ingress port trees come about 20 ps early at SS and the left one 26 ps early at FF. The
one outlier, ``port_user`` of the left ingress, is placed in the island about 100 um east of its
gate's tree, and its leaf wire adds 43 ps. The delay chain of ``clk_regs`` is not the problem on
this placement: its port registers sit between -5 and +13 ps.

The post-CTS hook now does three things after the SRAM clocks:

- The delay chain of ``clk_regs`` is trimmed so that the port registers on that tree straddle the
  mean, rather than by the mean of the whole tree. Here both rules remove 2 of 14 buffers.
- On each leaf net, the port registers more than 10 ps before the mean (late arrival at SS) move
  behind one new ``BUFx12f`` at their centroid (``insert_buffer -load_pins``), in up to two
  rounds. This took 33 buffers and moved the two ingress trees by about 17 ps at SS and 10 ps at FF.
- A port register more than 15 ps after the mean, with more than 20 ps of wire after its leaf
  buffer, moves onto the net ahead of that buffer, and back if that leaves it no nearer the mean.
  Only ``port_user`` qualified::

    [INFO FLW-0909] post_cts: u_left_ingress.port_user$_DFF_P_ +25.8 ps from the mean with 42.8 ps of leaf wire, now +4.8

In cts-c4-10 the wire limit was 10 ps, and four registers of the row writer (10 to 12 ps of leaf
wire) moved as well. The load they put on the net ahead of their leaf made the rest of that tree
3 to 5 ps later, and the worst at SS only fell to +24.7 ps, so the limit is 20 ps.

=========== =============================================== ============== ============== ========= ========
Run         Change                                          SS, ps         FF, ps         Setup WNS Hold
=========== =============================================== ============== ============== ========= ========
cts-c4-8    hooks of cts-c4-7, no repair                    -23.2 to +25.9 -28.6 to +16.7 n/a       n/a
cts-c4-9    chain trimmed by its port registers, early      -6.1 to +25.7  -18.2 to +16.4 n/a       n/a
            port registers behind their own buffers
cts-c4-10   late outliers up one level, 10 ps wire limit    -8.1 to +24.7  -15.9 to +16.4 n/a       n/a
cts-c4-11   as cts-c4-10 with a 20 ps wire limit, whole     -6.2 to +21.5  -15.8 to +16.4 -34.3 ps  +4.5 ps
            stage
=========== =============================================== ============== ============== ========= ========

The ranges are those of the 461 port registers around the mean at each corner, with parasitics
estimated from placement. ``make check-clock`` on cts-c4-11 reads::

    slow corner, parasitics estimated from placement
    registers 11684, insertion delay mean 385.3 ps, least 328.7, most 452.9, skew 124.1 ps
    pass  port registers: 461, worst +21.5 ps from the mean at u_result_merge.cor_tdata[5]$_SDFF_PP0_, limit 30 ps
    fast corner, parasitics estimated from placement
    registers 11684, insertion delay mean 229.5 ps, least 195.1, most 277.9, skew 82.8 ps
    pass  port registers: 461, worst +16.4 ps from the mean at u_offset_ingress.port_valid$_SDFF_PP0_, limit 30 ps

After repair, cts-c4-11 has the same worst slacks as the build's tree from the old hooks: -34.3 ps
of setup and +4.5 ps of hold over both corners, with 120 setup and 33 hold buffers. Hold repair
again stops short of its 10 ps margin (RSZ-0064). The stage took 15 min 17 s on 4 threads, of
which 11 min were setup repair. The new steps of the hook take about a minute.

Not done or still open:

- Of the tree builder's own options, only ``-balance_levels`` was tried (cts-c4-12, with the hooks
  of cts-c4-7 and no repair). It gave the same tree as cts-c4-8, to the tenth of a picosecond at
  both corners. Sink clustering sizes and buffer distance were not tried. The registers still span
  124 ps of insertion delay at SS, and only the port registers are brought to the mean.
- The SRAMs still arrive 1 to 128 ps before the mean at SS (bank 3 the earliest). The port rule
  does not cover them, and their early clock is what leaves room for their input hold.
- The result merge's outputs (+21.5 ps at SS) are now the worst. No figure here rests on extracted
  parasitics, and the routed tree has not been checked.

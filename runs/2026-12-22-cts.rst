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

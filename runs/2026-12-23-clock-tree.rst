Clock tree by construction
==========================

signoff-2 failed the port-register skew (69.2 ps at SS against 50) and the clock-pin slew (172.6 ps
at TT against 60), and the block carried about 8,000 hold buffers. The records of cts-c4-13 to
cts-c4-15 and the correlation of runs/2026-12-23-rc-correlation.rst gave the causes:

- The 136 clock gates of the netlist drive between 1 and 529 registers. The tree builder took them as
  macros, built a tree of 2 to 5 levels below each, and put the 211 ungated registers on a register
  tree of their own (``clk_regs``) behind a chain of delay buffers. Gated branches of different depth
  are not balanced, so post_cts.tcl had grown four repairs on top (delay-chain trim, early and late
  port-register moves, gate moves).
- The first level of the register tree had nets of 302 and 388 um with one register pin among the
  leaf buffers. A net with a register pin loses the global router's clock layers (M4 to M7), so these
  went down to M2 and M3 and gave up to 334 ps at the leaf buffers' inputs at SS.
- Mean insertion was 388.6 ps at SS with 158.7 ps between registers (signoff-2), which with 5% OCV
  costs every path between distant registers and is what the 5,954 hold buffers of the tree step
  were paying for, most of them on scan inputs whose neighbours on the chain sat under other gates.

The new tree (flow/pre_cts.tcl, doc/plan.rst) gives every register the same structure: each gate
drives at most 12 registers within 24 um directly, copies of a gate take its further groups, taps
(BUFx4f) take the ungated registers in the same way, and the tree builder buffers the root net alone
with the gate and tap pins as its sinks. The scan chains are stitched again by clock group after the
split. The SRAM clock buffers hang one level above their gates.

Runs
----

cts-c4-17a put the gate split and the taps on place-c4-5's placement. The tree builder reported one
clock net of 1,473 sinks, 129 clusters and 7 buffers on every path::

    [INFO CTS-0010]  Clock net "clk" has 1473 sinks.
    [INFO CTS-0019]  Total number of sinks after clustering: 129.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 7.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.

check-clock on it read a mean of 299.1 ps at SS, 47.7 ps from first to last register, port registers
within -24.8 ps at SS and -18.0 ps at FF. Hold repair still stopped at its limit of 5,861 buffers over
9,147 endpoints.

cts-c4-17b stitched the chains by clock group as well and stopped before hold repair, to count the
endpoints below each margin at FF (placement estimate):

================== ===== ===== ===== =====
Endpoint class     < 0   < 5   < 10  < 15
================== ===== ===== ===== =====
SRAM inputs        1,248 1,289 1,308 1,322
Port register D    359   365   366   379
Scan inputs (SI)   88    160   351   811
Other D            32    57    134   375
================== ===== ===== ===== =====

The SRAM inputs were clocked with the gates' outputs, in step with the registers, and need 50 ps of
hold (55 ps with the SRAM derate). The port registers pay the OCV on the whole insertion delay, since
their input delay counts from one register's early arrival. The scan inputs now mostly sit beside
their predecessor on the same gate. Two changes followed: the SRAM clock buffers moved one level up
the tree, and the hold margin came down from 15 to 10 ps, which the correlation record supports (at FF
sign-off was within -8.1 ps of the global-route estimate on 99% of the endpoints under 30 ps).

cts-c4-17 is the flow run (variant c5) from synthesis with all of it, the clock wire model fitted to
the extracted trunk nets (21.5 ohm and 0.157 fF per um) and the frozen outline as numbers.

========================================= ================ =============== =================
Figure                                    cts-c4-15        cts-c4-17a      cts-c4-17
========================================= ================ =============== =================
Clock gates, taps                         136, none        1,415, 58       1,421, 62
Buffers on a register's clock path        2 to 9           7 and a gate    7 and a gate
Mean insertion at SS (check-clock)        375.3 ps         299.1 ps        289.8 ps
First to last register at SS              131.2 ps         47.7 ps         62.9 ps
Worst port register, SS and FF            -18.3, +20.9 ps  -24.8, -18.0 ps -20.2, -17.4 ps
SRAMs against the register mean at SS     see signoff-2    -10.6 to +10.0  -45.5 to -11.6 ps
Hold buffers at the tree step             5,954 (limit)    5,861 (limit)   1,783
Setup and hold after the tree step        +12.3, -20.0 ps  not recorded    +18.8, +8.9 ps
========================================= ================ =============== =================

All three were judged on the placement estimate at the tree step, which reads leaf clock nets low
(the correlation record gives 1.44 for the Elmore delay). cts-c4-15's figures were 388.6 ps and 158.7
ps once routed (signoff-2).

Global route (grt-c4-17)
------------------------

The global route of cts-c4-17 had no overflow (M6 the busiest layer at 25.2%, M7 at 0.8%) and 680,216 um
of wire. Its repair inserted 163 buffers for slew (15% margin), 30 for setup and 77 for hold, then 1 more
after the incremental route; the estimate then read +15.3 ps of setup. The step took 7.3 minutes on 8
threads (grt-c4-16: 28 minutes), with 54,400 cells placed (grt-c4-16: about 62,000).

The tree was judged on the global route's estimate with check-clock (``CLOCK_STAGE=grt``, run on a copy
of the step at 4 threads after the flow's own database had been cleaned away by a second make of the
same variant; the copy gave the same wire length, buffer counts and slack):

============ ============= ============= ============================== ===========================
Corner       Mean          First to last Worst port register            Worst clock-pin slew
============ ============= ============= ============================== ===========================
SS           320.1 ps      76.5 ps       -34.8 ps, ofs_ port register   58.2 ps (information)
TT           241.1 ps      68.0 ps       -27.3 ps, rf_ port register    41.8 ps, none over 60 ps
FF           197.4 ps      63.8 ps       -25.8 ps, rf_ port register    33.6 ps
============ ============= ============= ============================== ===========================

check-clock fails its own 30 ps window at SS by 4.8 ps on the offset ingress's port registers, which
sit in a lightly loaded corner of the top tree. The specification's limit is 50 ps, and the correlation
record found the global route's estimate of clock nets 0.78 to 0.73 of sign-off's extraction, so the
detailed route went ahead; sign-off's own skew figure decides. The clock-pin slew at TT, the largest
open item of signoff-2 (172.6 ps on 326 pins), reads 41.8 ps with no pin over the limit.

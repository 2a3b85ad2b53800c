Eight-channel derivative: data-pin slew
=======================================

Sign-off limits every data pin's transition to 320 ps. The first routed pass (c8-route-1, signoff-c8-1)
had no ECO round and missed it in both modes::

    slew/func/SS  fail  27 pins over; worst _084647_/A 0.3307 ns (at most 0.32)
    slew/func/TT  fail  27 pins over; worst _084647_/A 0.3298 ns (at most 0.32)
    slew/func/FF  fail  33 pins over; worst _084647_/A 0.345 ns (at most 0.32)

Nets over the limit
-------------------

All 33 pins at FF (and the 27 at SS and TT) are loads of one net, ``net12274``, read on signoff-c8-1's
database:

=========== ================================= ======= =========================== =================
Net         Driver                            Fanout  Place (pin box)             Loads
=========== ================================= ======= =========================== =================
net12274    place12275, BUFx10_ASAP7_75t_L    91      x 268.5 to 283.7, y 1.5     NAND2x1 and
            at (272.9, 17.1) um                       to 17.4 um                  OA211x2 pairs
=========== ================================= ======= =========================== =================

``place12275`` is a leaf of the buffer tree that placement repair built for one broadcast select in the
island's south-east corner: its input net ``net12280`` feeds nine more repair buffers (BUFx2 to
BUFx10) and the NAND2 and OA211 pairs of the next 16 bits. The repair met the limit on the placement
and global-route estimates, and the routed wire of a 91-pin net in a 15 x 16 um box added the rest. At
FF the transition tables of the loads are steeper, so FF reads worst.

Cause and fix
-------------

The repair before routing aimed at the limit itself, with no margin for sign-off's extraction. The
derivative's configuration now sets ``SLEW_MARGIN = 20``, so that repair_design aims at 256 ps. In
c8-route-2 that margin acted at placement only: flow/pre_grt.tcl set 15% for every configuration before
the global route's repair, and the enable-net repair in flow/pre_cts.tcl ran with none. From commit
e003f60 the placement repair, the enable-net repair and the global route's repair all take the
configuration's 20% (c8-route-3), and 1.0, which sets no margin, keeps none after the tree and 15% at
global route. 1.0's configuration is unchanged.
The ECO round (``make c8-eco``, flow/eco.tcl, as 1.0's ``make eco``) then repairs whatever remains on
sign-off's own parasitics, as a stage of the derivative's flow.

On c8-route-2's global route an OpenSTA session (``report_check_types -max_slew -max_capacitance`` on
5_1_grt.odb with the global route's parasitics, at SS and at FF) found no pin over its slew limit and
no net over its capacitance limit. On sign-off's own parasitics of the routed block
(signoff-parasitics-c8), the ECO round read no slew and no capacitance violation before it repaired::

    [INFO FLW-0931] eco: repairing (setup -0.8 ps, hold 3.8 ps, 0 slew and 0 capacitance violations, 0 clock nets to split)

Power grid sized from the IR analysis
=====================================

Runs grid-a, grid-b and grid-e test the power grid on the routed database of final-c4-3 with the
power map of signoff-1. Each removes the database's supply wires and pins, builds the grid again
from a variant of ``flow/pdn.tcl`` with ``pdngen``, and runs the static analysis that sign-off ran
for signoff-1: the same instance powers, layer resistances and feed points (the fourteen M9 pin
straps), each rail in a session of its own. A first run with the committed grid (grid-base)
reproduced sign-off's figures exactly, which shows that the harness matches the check. The
rebuilt grids are not routed against the signal wires, so these runs judge only the drop; the
routing and the deck judge the grid in the next full run.

Where the drop came from
------------------------

In signoff-1 every standard cell stayed within 12.4 mV (1.77%) of the supply. Only the offset
queue's SRAM in the north-east corner dropped further, to 30.0 mV on VDD and 32.3 mV on VSS. The
highest currents in the analysis (3.2 mA) ran along two M6 straps from the last M7 strap at
x = 417.3 um to the macro grid's M5 straps over the SRAM (x = 418.1 to 434.8 um): with M7 pairs every
21.6 um, no M7 strap lay over that SRAM, so its whole current crossed 12 um of 0.288 um M6.

Variants
--------

========== ================================================================ ======== ========
Run        Grid                                                             VDD drop VSS drop
========== ================================================================ ======== ========
grid-base  as committed for final-c4-3 (M7 every 21.6 um, SRAM M5 0.12 um    4.28%    4.62%
           every 5.4 um)
grid-a     M7 pairs every 10.8 um                                           1.99%    1.98%
grid-b     as grid-a, SRAM M5 straps every 2.7 um                           1.59%    1.48%
grid-e     as grid-a, SRAM M5 straps 0.216 um wide every 2.7 um             1.42%    1.32%
========== ================================================================ ======== ========

With grid-a the M7 pair at x = 427.7 um lies over the SRAM, and the remaining drop sits in the
macro grid's M5 straps and the SRAM's M4 rails, which the denser and wider straps of grid-b and
grid-e shorten. In grid-e the SRAM drops 9.9 mV on VDD, and the worst standard cells 9.1 mV on VDD
(a delay buffer of the register tree at the west edge of the island, x = 138 um) and 9.2 mV on VSS
(a lane clock buffer and bank 0's read registers at x = 161 um, y = 21.6 um), so further SRAM
straps would gain little. ``flow/pdn.tcl`` now builds grid-e. The extra M7 pairs take about 6% more
of M7's width, and the SRAM straps about a fifth of M5's width over the SRAMs.

The power map of the next run differs (the new tree and repairs), so its own sign-off run gives
the figure that counts.

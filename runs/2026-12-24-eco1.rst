Release 1.1: the clamp to -127 as an ECO on release 1.0
=======================================================

Release 1.1 turns a group correlation of -128 into -127, whether it was saturated from below or is
exactly -128 after the shift and the rounding. The change is stage L5 of ``dcs_lane``. The RTL, model
and bench stay frozen, and eco/eco1 holds the change as patches to a copy (``make eco1-function``) and
as a script on release 1.0's routed database (``make eco1``, eco/eco1/layout.tcl). The figures below
come from this session's build, in which ``make final`` rebuilt 1.0 from an empty build folder, and
from the sign-off runs named in each table.

Function
--------

The patched copy's model writes new cases, and ``eco/eco1/compare_cases.py`` holds them to 1.0's::

    compare_cases: PASS, 12939 results from -128 to -127

Every changed byte was -128 and is now -127, no -128 is left, and every other file is unchanged. The
``edges`` case holds both kinds: 1,455 results saturated from below and one exactly -128 (frame 2,
pixel (29, 0), point 4, group 7, shift 4), so no generator patch was needed. Five other cases hold 34
more exact ones (a throwaway count with the 1.0 model, not committed). The check failed as it should
on a copy with one other byte changed (``workload: pixel 9 point 7 group 2: 04 became 05``), on 1.0
compared with itself (12,940 errors) and on a missing case folder.

A change of the constant alone covers only the saturated kind. A sum of exactly -128 after the shift
leaves 1.0's clamp through ``shifted[7:0]``, so the RTL patch also widens the condition to
``shifted[17] && (shifted[16:7] != '1 || shifted[6:0] == '0)``.

============================================ ============================================
Bench run (``signoff --only design,bench``)  Result
============================================ ============================================
patched bench and cases on the 1.0 RTL       FAIL, 8 of 12 runs; edges at cycle 1860:
                                             expected ``d9bd817ff97f7f20``, got
                                             ``d9bd807ff97f7f20``
patched bench on the patched RTL             15 of 15 items, BENCH PASS in every run
patched bench on a constant-only patch       FAIL, 6 runs; edges at its exact -128 result
============================================ ============================================

Only lead_max, the two stalls runs and peak pass on the 1.0 RTL, the cases with no -128 in them.
Coverage and mutants on the patched copy passed (signoff-eco1-function, ``--only
lock,design,bench,coverage,mutants``).

The cone
--------

With four channels a cycle each lane has one group a cycle, so each lane has one saturation, and its
result ``group_result[7:0]`` feeds the seven collect registers and the 16 result buffer entries.
Synthesis kept the net names, so bit 0 of the new result is::

    bit0 | (bit7 & !bit6 & !bit5 & !bit4 & !bit3 & !bit2 & !bit1)

The script finds the eight result nets of each lane by name, moves the old bit 0 driver to a new net,
and drives the old net from the new logic, so every register behind it keeps its connection.

========================= ========================= ==========================================
Cell                      Master                    Inputs
========================= ========================= ==========================================
``eco1_lane_X_low_nor``   NOR3x1_ASAP7_75t_SL       bits 1 to 3
``eco1_lane_X_high_nor``  NOR3x1_ASAP7_75t_SL       bits 4 to 6
``eco1_lane_X_clamp``     AO31x2_ASAP7_75t_SL       both NOR outputs, bit 7, the old bit 0
========================= ========================= ==========================================

That is 6 cells, 6 new nets and 16 result nets that gain a load or a driver. signoff/aludra_dcs_eco1.toml
set the goals from this before the script first ran: 6 cells added, none removed or moved, 22 nets
rerouted.

Each cell goes into the free site nearest the mean of its lane's eight drivers that lies on fill
cells and has no M1 or M2 wire of another net over it (within 18 nm), since the other nets keep
their wires. Eight fill cells made room (``FILLER_23_3006``, ``FILLER_25_3023``, ``FILLER_30_3011``,
``FILLER_56_2813``, ``FILLER_56_2835``, ``FILLER_56_2849``, ``FILLER_65_2892``, ``FILLER_50_2915``)
and 17 new ones (``ECO1_FILL_*``) refill the sites beside the new cells. The frozen check does not
count fill cells.

Attempts
--------

1. The whole block's ``detailed_route`` on the edited database, as the 1.0 ECO round does it. It
   worked every box of the block at 29 GB and stopped after six minutes::

       [ERROR DRT-1231] Pin u_lane_a.g_slot\[0\].slot_data\[155\]$_DFF_P_/SE does not have access point

   That pin is on the scan enable tree, which the ECO does not touch.
2. A route session read from the DEF, in which every other net is held as a special net with its own
   shapes (eco/eco1/hold_nets.py), so that the router routes only the 22 nets. Its wiring was spliced
   into the edit's DEF and the database read back from it. It routed to no violation in under two
   minutes. Sign-off (signoff-eco1, L cells) then failed three ways: setup -4.3 ps at SS from
   ``u_lane_a.stage4_shift[1]`` through bits 4 to 6 (the NOR3 and AO31 took 101 ps), four nets
   without parasitics because a cell and a net shared a name (Yosys stops on that), and the DEF round
   trip reordered the block's pins, so the LEF came out in another order. Sign-off also found ten
   corner spacing faults on M3 (signoff-eco1b): the router does not hold a special net's shapes to
   the 20 nm corner spacing.
3. SLVT cells with names of their own, the wiring encoded into the edit's own database (no round
   trip), and a routing check after each attempt: ``drt::check_drc`` over the routed nets' reach, whose
   faults on a routed net grow the held shapes near them by 2 nm for the next attempt. Growing every
   held shape instead closed the tracks beside them and left 24 faults that the router could not
   remove. In ``make eco1``::

       [INFO FLW-0957] eco1: 12 routing faults on the routed nets
       hold_nets: 56022 nets held, 22 to route, shapes grown near 12 earlier faults
       [INFO FLW-0957] eco1: 0 routing faults on the routed nets
       CHECK WIRES PASS: 56022 nets of 1.0 unchanged, 22 nets as routed (16 of 1.0, 6 new)

   ``eco/eco1/check_wires.py`` holds every other net's DEF entry to 1.0's, byte for byte. It failed
   as it should on a copy with one coordinate of ``_00000_`` moved by 1 nm. ``make eco1`` takes 12
   minutes at 8 threads.

Sign-off of the ECO
-------------------

``signoff run signoff/aludra_dcs_eco1.toml -j 8 --out build/signoff-eco1d`` (signoff-eco1d) on
attempt 3 passed 29 checks and failed two: rebuilt, because views/eco1 was not yet committed, and
record, because runs/signoff.csv had no row for the ECO yet. Equivalence proved the layout against
the synthesis of the patched RTL (6 of 6 items).

======================== ======================== ========================
Figure                   1.0 (signoff-timing-base, 1.1 (signoff-eco1d)
                         signoff-3 for power)
======================== ======================== ========================
Setup, func SS           +6.48 ps                 +6.48 ps
Hold, SS / TT / FF       +19.4 / +11.9 / +3.27 ps +19.4 / +11.9 / +2.87 ps
Port-register skew, func 37.8 ps                  37.8 ps
Clock-pin slew, TT       41.9 ps                  41.9 ps
Placed cells             54,400                   54,406
Power on the workload    76.04 mW                 76.05 mW
Static IR drop           1.51%                    1.51%
cells_added / removed    (goal 6 / 0)             6 / 0
cells_moved / resized    (goal 0 / -)             0 / 0
nets_rerouted            (goal 22)                22
======================== ======================== ========================

The cone's own paths on sign-off's extraction, from the edit step's report on 1.0 and from a session
on signoff-eco1d's netlist and parasitics (``report_checks -through`` the new cells; figures in ns
were printed with two digits):

================================ ==================== ====================
Path                             1.0                  1.1
================================ ==================== ====================
result bit 0, lane a, setup SS   +98.6 ps             +11.4 ps (via bit 6)
result bit 0, lane b, setup SS   +114.7 ps            +0.04 ns
result bit 0, lane a, hold FF    +93.9 ps             +102.4 ps
result bit 0, lane b, hold FF    +40.3 ps             +0.02 ns
================================ ==================== ====================

Bits 4 to 6 arrive last, and the new bit 0 waits for them, so lane a's bit 0 now has 11.4 ps of
setup slack. The block's worst setup path is elsewhere and unchanged.

The own checks on the ECO database (``make checks-eco1``) passed: the SLVT share is 9.7% of 54,406
cells, 11,835 of 12,046 registers sit behind 1,421 gates, 54,406 placed cells, and all 16 chains
shift through with their planned lengths. check-clock judges 1.0's tree after CTS, which the frozen
check holds unchanged (-20.2, -17.4 and -18.0 ps at SS, FF and TT, slew 30.3 ps). On the routed ECO
block with sign-off's extraction it reads -37.8 ps at SS against its own 30 ps window, as 1.0 does
(the plan's own target, listed as missed). ``make fourstate-eco1`` on the patched copy passed
(3,051 cycles, 256 result beats).

Views
-----

``make views VIEWS_VARIANT=eco1`` wrote views/eco1. The LEF is byte for byte 1.0's. The Liberty
files differ by the new cells' area (21,941.354 against 21,940.248 um2) and by the clock pin, whose
load rose by 5 aF and whose latency by 0.006 ps at SS, from the new wires' coupling. The hand-off SDCs
differ in the mean clock arrival's last digit (267.6 against 267.7 ps at SS). The netlist is new.

Not run or not checked
----------------------

- Non-default rule spacing of the four clock root nets was not held in the route session, where they
  are special nets with the LEF's spacing. Sign-off's routing check also holds them to the LEF's
  spacing only.
- The corner spacing faults that ``drt::check_drc`` reports between nets of 1.0 (31 in the checked
  box, none on a routed net) were left as they are, and sign-off's routing check passes them.

Release run release-3: make signoff for 1.0, 1.1 and the derivative from a clean checkout
========================================================================================

release-3 is ``make signoff NUM_CORES=8`` from a clean clone of commit 4a8cdd0, with an empty build
folder, an empty HOME and the locked files beside the clone, so that sign-off's lock check ran. It
started at 21:32:04 UTC on 2026-12-24. Nothing was pulled into the clone during the run. A CI run
(ci-5) ran beside it from 22:49 to 23:05. No other work of this project ran on the machine.

Commit 4a8cdd0 changed make signoff so that two streams run side by side (``make -j2``): 1.0 followed
by release 1.1, and the derivative. A detailed route holds a lock alone and sign-off runs share it, so
that one detailed route runs at a time and none beside a sign-off run. Recorded runs take a second lock,
since each rewrites runs/signoff.csv.

The derivative's stream failed once, and was resumed
----------------------------------------------------

The derivative's ECO route (32 GB) started at about 00:07, when 1.0's sign-off run let go of the
lock. Release 1.1's edit and held-net route steps ran beside it, since 4a8cdd0 did not put them under
the lock. One of them held 16.9 GB, and at about 00:15 the kernel killed the ECO route::

    Out of memory: Killed process 27614 (openroad.bin) total-vm:32683736kB, anon-rss:32007676kB
    make[4]: *** [Makefile:145: build/flow/stamps-c8/c8_eco.done] Error 2

The 1.0 stream went on to its end. ``make signoff`` ended at 00:59 with exit status 2 after 3 h 27 min
(``/usr/bin/time``: wall clock 3:27:17, peak resident 34.7 GB). The derivative's own checks after the
failure found no ECO database and failed (check-vt, check-gating, check-cells, check-scan). Its
check-clock, check-floorplan and four-state checks, which do not read that database, passed.

At 00:36 ``make signoff-derivative NUM_CORES=8``, the derivative's stream that make signoff runs,
was started again in the same clone on the same commit, with the same empty HOME. Its stamps kept the
flow up to the final stage. It ran sign-off's extraction again, the ECO round (repair, then the route
alone from 00:55 to 01:26), the views, the recorded sign-off run and the own checks. It ended with exit
status 0 at 02:08 (wall clock 1:32:34, peak resident 34.5 GB). Both make invocations ran the same
commit, and no file in the clone was changed by hand.

Commit d8275ac then put release 1.1's edit and route steps under the lock. That change has not been
run as part of a whole make signoff.

Timeline
--------

========================================== ========== ==========
Step (stamp or log time, UTC)              1.0, 1.1   Derivative
========================================== ========== ==========
synthesis                                  21:33      21:34
floorplan, placement, tree                 21:42      21:45
global route                               21:51      21:59
detailed route                             22:38      23:32
  (minutes, peak)                          46.8, 30.0 GB  53.4, 34.7 GB
fill, final report and GDS                 22:43      23:37
ECO round                                  23:39      01:31
recorded sign-off run ends                 00:07      02:03
release 1.1 layout and sign-off            00:55
own checks end                             00:59      02:08
========================================== ========== ==========

The derivative's detailed route waited from 21:59 to 22:38 for 1.0's, and 1.0's extraction and sign-off
waited for the derivative's route. The derivative's times after 23:37 are those of the resumed stream.

Results
-------

1.0 and release 1.1
~~~~~~~~~~~~~~~~~~~

1.0's netlist and DEF hash as release-2's (``sha256 08f06557...`` and ``ddb722d4...``). The ECO round
found nothing to fix (``FLW-0930 ... setup 6.5 ps, hold 4.2 ps``). Release 1.1's layout gave::

    [INFO FLW-0957] eco1: 12 routing faults on the routed nets
    [INFO FLW-0957] eco1: 0 routing faults on the routed nets
    CHECK WIRES PASS: 56022 nets of 1.0 unchanged, 22 nets as routed (16 of 1.0, 6 new)

The recorded sign-off runs gave::

    SIGNOFF PASS aludra_dcs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS aludra_dcs_eco1: 30 passed; not applicable: antenna, levels, faults, record

with the lock check passing in both. Every own check passed on both, with release-2's figures: check-clock
-20.2, -17.4 and -18.0 ps at SS, FF and TT with 30.3 ps of clock-pin slew at TT, 9.7% SLVT of 54,400 and
54,406 cells, 11,835 of 12,046 registers gated, all 16 chains, 3,051 four-state cycles and the
floorplan check.

The derivative
~~~~~~~~~~~~~~

The derivative's netlist and DEF after the final stage hash as c8-route-2's (``sha256 03294a20...`` and
``97d46f9d...``). The ECO round repeated c8-eco-2::

    [INFO FLW-0931] eco: repairing (setup -0.8 ps, hold 3.8 ps, 0 slew and 0 capacitance violations, 0 clock nets to split)
    [INFO RSZ-0032] Inserted 63 hold buffers.
    [INFO FLW-0912] eco: 290 nets rerouted (138 for stale pin contacts), 2 threshold swaps keep their wires

and its netlist and DEF hash as c8-eco-2's (``10a6128a...`` and ``7eea49bd...``). The views equal the
committed ones in views/c8. The recorded sign-off run gave::

    SIGNOFF PASS aludra_dcs_c8: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the lock check passing. All 95 figures of its report.json but the RTL simulation time equal
signoff-c8-2's: setup +14.2 ps at SS, hold +18.2, +12.2 and +6.2 ps at SS, TT and FF, 88.45 mW of which
8.75 mW clock, IR drop 1.18%, 70,631 placed cells, 64,892 synthesized, 0.4793 points a cycle, mutants
90%. The own checks passed: check-clock +29.0, +19.0 and +22.6 ps at SS, FF and TT with 29.7 ps of
clock-pin slew at TT, 9.4% SLVT of 70,631 cells, 13,743 of 13,950 registers gated, 70,631 cells against
the planned 72,000, all 16 chains, the floorplan check and 3,051 four-state cycles.

Records and release checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The three ``--record`` runs left the clone's runs/signoff.csv byte for byte the committed one. After
them, ``signoff run --release`` ran inside the clone for each configuration, with an output folder of
its own and the shared lock:

::

    SIGNOFF PASS aludra_dcs: 30 passed; not applicable: frozen, antenna, levels, faults          (record 20 of 20, 01:28 to 02:36, -j 3)
    SIGNOFF PASS aludra_dcs_eco1: 31 passed; not applicable: antenna, levels, faults            (record 20 of 20, 01:28 to 02:36, -j 3)
    SIGNOFF PASS aludra_dcs_c8: 30 passed; not applicable: frozen, antenna, levels, faults       (record 19 of 19, 02:03 to 02:52, -j 4)

1.0's run was given ``-D variant=eco -D flow=base``, as make signoff gives it; the others took their
configurations' defaults (eco1, and c8_eco on c8). The lock check passed in each. From the start of make
signoff to the last release check took 5 h 20 min, of which about 21 minutes were the derivative's stream
standing still between its failure and its restart, and the failed ECO route's 8 minutes.

Not run or not checked
----------------------

- make signoff did not end in one piece: the derivative's stream was resumed by a second make
  invocation in the same clone, as above.
- d8275ac, which puts release 1.1's edit and route steps under the lock, has not run in a whole make
  signoff.
- The figure of 16.9 GB for release 1.1's step comes from the kernel's list at the kill. Which of the
  edit and route steps held it was not told apart; both now take the lock.

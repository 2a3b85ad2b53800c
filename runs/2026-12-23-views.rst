Hand-off views from the routed block (views-c4-16b)
===================================================

Run views-c4-16b wrote the hand-off views of final-c4-16 with the new ``make views``. It is the
first run of ``flow/handoff_sdc.tcl``, which turns the project SDC into one self-contained SDC for
each mode, and of the Liberty sessions that read that SDC. We ran::

    make views VIEWS_VARIANT=base VIEWS_STAMP=
    make views-update VIEWS_VARIANT=base

``VIEWS_STAMP`` was left empty because the stage stamps no longer hash as the current sources do,
so the dependency on the final stage would have rerun the flow. The views therefore read
``base/6_final.odb`` and its SPEF as they stand. Each of the three sessions took under a minute on
2 threads, and the whole target about three minutes. ``make views`` then ran a second time from the
same database, and ``signoff run signoff/aludra_dcs.toml --only rebuilt`` compared the committed
views with that build.

Mean clock arrival
------------------

The generator measures the mean arrival in a session with both corners loaded, under the
functional constraints without port delays and without a driving cell on ``clk``::

    clock arrival at the registers from clk, slow: mean 355.7 ps, least 289.3, most 449.8, 12046 registers
    clock arrival at the registers from clk, fast: mean 223.1 ps, least 187.5, most 311.5, 12046 registers

Sessions with one corner each gave the same means (355.68 and 223.11 ps). The two-corner session
warns that some FF arcs of the HAxp5, XNOR2 and XOR2 cells have no twin in the SS library
(STA-1111), but the tree holds none of those cells. A session that read the
project SDC itself, with its BUFx4 on ``clk``, gave 388.55 and 237.27 ps, exactly sign-off's figures
in signoff-2, so the driver adds 32.9 ps at SS and 14.2 ps at FF. In shift mode the kit's ICG model
passes no clock while SE is held at 1. A session on the shift SDC found a rising clock arrival at
only 221 of the 12,056 register and SRAM clock pins, and the mean of those came out at 405.6 ps at
SS. The generator therefore takes the functional arrivals for both modes.

The clock driver in views-c4-16
-------------------------------

views-c4-16 read the flow's ``6_final.sdc`` before its stripped copy of the project SDC. That file
sets a BUFx4 on every input, ``clk`` included, and a later SDC does not remove it. So the earlier
Liberty counted the clock driver into every arc and the data drivers into the input constraints:

============================================= ============ =============
Figure                                        views-c4-16  views-c4-16b
============================================= ============ =============
``cor_tvalid`` clock-to-output, 1.44 fF, SS   641.4 ps     606.0 ps
``cor_tvalid`` clock-to-output, 1.44 fF, FF   404.0 ps     388.9 ps
============================================= ============ =============

In a separate session on the same database, a BUFx4 on the data inputs alone raised the SS setup
figures by 14.5 to 32.9 ps and lowered the hold figures by 14.0 to 32.3 ps, with clock-to-output
unchanged. The Liberty sessions now read the functional hand-off SDC without any
``set_driving_cell``.

Liberty against sign-off
------------------------

For one input and one output of each stream, the table gives the Liberty's setup or clock-to-output
(views-c4-16b), the slack that follows from it with the budget counted from that corner's mean
arrival and the 30 ps of setup uncertainty, and sign-off's slack for the same port (signoff-2). Clock-to-output is at 5 fF, the
SDC's load, and includes the clock insertion delay. Sign-off's slack for an input is the worst of the
endpoints whose worst path starts there.

============== ============ =========== =========== ============ =========== ===========
Port           Liberty, SS  From it, SS Sign-off SS Liberty, FF  From it, FF Sign-off FF
============== ============ =========== =========== ============ =========== ===========
``rf_tvalid``  -64.2 ps     278.5 ps    196.6 ps    -85.8 ps     432.7 ps    388.2 ps
``rf_tready``  659.7 ps     266.0 ps    270.5 ps    386.2 ps     406.9 ps    408.4 ps
``lf_tvalid``  86.7 ps      127.6 ps    43.4 ps     79.3 ps      267.6 ps    220.4 ps
``lf_tready``  751.0 ps     174.7 ps    163.3 ps    471.2 ps     321.9 ps    313.4 ps
``ofs_tvalid`` 8.2 ps       156.1 ps    83.3 ps     -30.4 ps     327.3 ps    289.3 ps
``ofs_tready`` 537.2 ps     338.5 ps    341.3 ps    321.4 ps     421.7 ps    422.3 ps
``cor_tready`` 36.4 ps      127.9 ps    56.9 ps     -27.0 ps     323.9 ps    285.1 ps
``cor_tvalid`` 618.7 ps     257.0 ps    265.1 ps    393.5 ps     349.6 ps    352.0 ps
============== ============ =========== =========== ============ =========== ===========

Hold at FF, from the FF Liberty's hold figure or shortest clock-to-output with 8 ps of uncertainty:

============== ============ =========== ===========
Port           Liberty, FF  From it     Sign-off FF
============== ============ =========== ===========
``rf_tvalid``  157.0 ps     58.1 ps     51.4 ps
``rf_tready``  386.0 ps     154.9 ps    137.0 ps
``lf_tvalid``  82.5 ps      132.6 ps    108.0 ps
``lf_tready``  461.1 ps     230.0 ps    211.8 ps
``ofs_tvalid`` 165.4 ps     49.7 ps     26.8 ps
``ofs_tready`` 319.2 ps     88.1 ps     77.9 ps
``cor_tready`` 158.3 ps     56.8 ps     23.2 ps
``cor_tvalid`` 393.0 ps     161.9 ps    139.3 ps
============== ============ =========== ===========

The outputs agree with sign-off within 12 ps on setup, but the inputs come out 71 to 84 ps easier
at SS and 38 to 47 ps at FF, and hold 7 to 34 ps easier. The Liberty arcs are nominal, with neither
the 5% derates nor an input driver, while sign-off drives every input through a BUFx4 and counts each
budget from a register's derated arrival. Timing the routed block with the hand-off SDC, which keeps
the derates and the data drivers, isolated the model's part: over all ports the Liberty is 37 to 60
ps easier on input setup at SS, within 15 ps on input hold at FF, 12 to 38 ps easier on output setup
at SS and 22 to 40 ps easier on output hold at FF. The integration notes tell the chip to keep that
margin.

The hand-off SDC on the routed block
------------------------------------

Each hand-off SDC was read in a session of its own corner with the routed block and its SPEF:

===== ====== ============== ============== ===============================
Mode  Corner Setup WNS      Hold WNS       Sign-off (signoff-2)
===== ====== ============== ============== ===============================
func  SS     +1.45 ps       -58.54 ps      setup +1.45 ps, hold +11.5 ps
func  FF     +106.00 ps     -5.97 ps       setup +220.4 ps, hold -5.97 ps
shift SS     +5,477.0 ps    -26.39 ps      setup +5,443.4 ps, hold +11.5 ps
shift FF     +5,506.0 ps    +14.92 ps      setup +5,620.4 ps, hold -5.97 ps
===== ====== ============== ============== ===============================

At the corner that each figure is meant for (setup at SS, hold at FF) the functional SDC gives
sign-off's worst slacks exactly, and the port slacks lie within -28.9 to +33.6 ps of sign-off's at
SS and -17.0 to +19.0 ps at FF. Sign-off measures from one register near the mean with its derated
arrival, which is later than the plain mean on the launch side. At the other corner the figures
are off by the 132.6 ps between the two means, so hold at SS shows -58.5 ps at ``rf_tdata[38]``
and setup at FF is 114 ps short of sign-off's.

The shift rows are incomplete. With the kit's ICG model, OpenSTA leaves the 11,835 registers behind
clock gates unclocked while ``scan_en`` is held at 1, so the session timed only the 211 others, the
SRAMs and the ports. That is why hold at FF reads +14.9 ps where sign-off, which times every
register, reads -6.0 ps.

Abstract
--------

The LEF was read back in a fresh OpenROAD session with the kit's technology LEF. It holds a 437.724
x 109.350 um block with 495 signal pins on the die edge. The 462 on the north and south edges,
``clk`` among them, are on M5, and the 32 scan pins and ``scan_en`` on the west and east edges are
on M4. ``VDD`` and ``VSS`` each have 14 M9 straps and 7 M8 straps as pins, 1.6 um wide. The
obstructions cover the whole block on M1 to M7 and nothing else. The stream pins sit on the edges
that the plan gives them, with the bits of each bus in the pin placer's order, not in bit order. The ``rf_`` pins fill only 12.5 um at the east end of their 90 um
region over the island. The integration notes give the spans.

Sign-off's rebuilt check
------------------------

After the second ``make views``, ``signoff run signoff/aludra_dcs.toml --only rebuilt --out
build/signoff-rebuilt-h`` gave ``PASS rebuilt 5 of 5 items passed``: the LEF and both SDCs equal the
new build, and both Liberty files differ in no entry.

Not checked
-----------

- TT was not written or timed.
- No chip-level timing with these views was run, so how the chip's margin covers the model's
  optimism is untested.
- The GDS, netlist and SPEF are copies of the flow's files and were not checked beyond the scan
  chains that ``make check-scan`` traced in final-c4-16.
- The ECO variant has no database yet, so ``make views`` with its default variant has not run.

# Aludra-DCS

Aludra-DCS is the deformable correlation sampler of a stereo depth NPU. For each left-image pixel it
takes a disparity and eight learned offsets from the update unit, places eight sample points in the
right-image feature rows, fetches the four neighbours of each point (32 INT8 channels each),
interpolates them bilinearly and correlates the result with the pixel's left feature vector in eight
groups of four channels. It is one flat ASAP7 block at 1.0 GHz with ten SRAM macros in a 4:1 outline,
built with OpenROAD-flow-scripts.

![Routed and filled Aludra-DCS (final-c4-17, whose netlist and DEF release-1 rebuilt byte for byte): eight banks along the north edge around the central island, left queue south-west, offset queue north-east](doc/layout.png)

**Status: both releases signed off.** One `make signoff` from a clean checkout (release-2, commit
ea6a64c, runs/2026-12-24-release.rst, cloned at 4e98e8f and pulled to ea6a64c, which adds only the
ECO's views, before any step read them) gave SIGNOFF PASS for release 1.0 (`signoff/aludra_dcs.toml`,
29 checks) and for release 1.1 (`signoff/aludra_dcs_eco1.toml`, 30 checks), and the project's own
checks passed on both databases. Release 1.1 clamps the group correlations to -127 to 127 by an ECO
on 1.0's routed database (runs/2026-12-24-eco1.rst), with 6 cells added, none moved or removed, and
22 nets rerouted. `signoff run --release` passed for both on this session's build (signoff-baserel for 1.0 with 30
checks, signoff-eco1r for 1.1 with 31), whose 1.0 netlist and DEF hash as release-2's.
`signoff/pending` is empty, and both dies lie inside the frozen outline.

**RTL freeze.** The RTL is frozen from the commit "Lane: corner select in a stage of its own (L0)
ahead of the horizontal interpolation" of 23 December 2026. The die of 437.724 x 109.350 um (47,865
um2) and the core of 435.564 x 107.190 um (46,688 um2) are fixed as numbers in flow/config.mk.

## Targets and results

Release 1.0's figures are from the sign-off step of release-1 (`make signoff` from a clean checkout of
commit 178e5e3) and release 1.1's from signoff-eco1d, unless the run column says otherwise.
release-2 gave the same figures for both. Both are now signed off with `scan_en` free in the shift
mode (1.0 in signoff-timing-base and release-2), which adds no miss.

| Target | Specification | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| Clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty | WNS +6.5 ps (func SS) | +6.5 ps | release-1, signoff-eco1d |
| Hold | met at SS, TT and FF, 8 ps uncertainty | +19.4 ps SS, +11.9 ps TT, +3.3 ps FF | +19.4, +11.9, +2.9 ps | release-1, signoff-eco1d |
| `scan_en`, shift mode | 10 ns, 4,000 ps budget | setup +4.78 ns SS, hold +0.05 ns FF | +4.78 ns SS | signoff-timing-base, signoff-eco1d |
| Port-register clock skew | within 50 ps of the mean | 37.9 ps | 37.8 ps | release-1, signoff-eco1d |
| Clock-pin slew | at most 60 ps at TT | 41.9 ps | 41.9 ps | release-1, signoff-eco1d |
| Data-pin slew | at most 320 ps | no pin over | no pin over | release-1, signoff-eco1d |
| Placed cells | about 50,000 | 54,400 routed, 50,919 synthesized | 54,406 routed | release-1, signoff-eco1d |
| Channels per cycle | 4 to 16, nearest 50,000 cells | 4 | 4 | synth-c4 |
| Sustained throughput, scaled to 8 channels | at least 0.4 points a cycle | 0.50 (0.25 at 4 channels) | 0.50 | release-1 bench, signoff-eco1d bench |
| Outline | 4:1, 46% starting utilization, frozen die | 437.724 x 109.350 um, 47,865 um2 | same | release-1, signoff-eco1d |
| SLVT share | at most 32% of cells | 9.7% | 9.7% | check-vt in release-1, checks-eco1 |
| Static IR drop | 2% per rail | 1.51% | 1.51% | release-1, signoff-eco1d |
| Power on the workload | (estimate) | 76.0 mW, 58.0 mW of it SRAM estimates | 76.0 mW | release-1, signoff-eco1d |
| DRC, LVS | kit deck clean, every pin traced | 0 beyond the stock block, pass, 0 router markers | pass | release-1, signoff-eco1d |
| ECO size (1.1 only) | goals set from the cone | | 6 cells added, 0 removed or moved, 22 nets rerouted | signoff-eco1d |
| Result range | 1.0: -128 to 127; 1.1: -127 to 127 | bench | bench, 12,939 results moved | release-1, signoff-eco1d |

SRAM timing and power rest on typical-only views and the specification's estimates. Each run is
described in `runs/`, with the table of all runs in `runs/runs.csv`.

## Releases

Tags do not travel with the repository, so each release is named by its commit.

**Release 1.0** is commit 96f1c5a. Its figures come from release-1, one `make signoff` from a clean
checkout of commit 178e5e3 (runs/2026-12-23-release.rst). The commits between the two change the
stamp hashing of the Makefile (0e8ff08), the numbers of the ECO round's messages, and the docs and
records. Its database is the routed block of the flow, passed on unchanged by the ECO round (variant
`eco`). Its views are in `views/`: `aludra_dcs.lef`, `aludra_dcs_ss.lib`, `aludra_dcs_ff.lib`, and
one self-contained SDC for each mode, `aludra_dcs.func.sdc` and `aludra_dcs.shift.sdc`. Since 1.1 the
shift SDC leaves `scan_en` free (constraints/aludra_dcs_shift.sdc), so that its change from shift to
capture is timed. `make final` from an empty build folder (rebuild-1) rebuilt 1.0, and `make
views` from it gave the committed LEF, Liberty files and functional SDC byte for byte.

**Release 1.1** is commit ea6a64c, and its figures come from release-2, one `make signoff` from a
clean checkout (runs/2026-12-24-release.rst). The later commits change only docs and records. It is
the ECO in eco/eco1 on 1.0's database (runs/2026-12-24-eco1.rst): group correlations leave in -127
to 127, and nothing else changes at the ports. The RTL, bench, model, cases, constraints and flow
scripts of 1.0 are not edited. `make eco1-function` applies the patches to a copy under
`build/eco1/source` and tests it, `make eco1-synth` synthesizes the patched RTL for the equivalence
proof, and `make eco1` adds six cells to 1.0's routed database and routes only the 22 nets that they
touch, with every other wire of 1.0 held (eco/eco1/layout.tcl). Its sign-off configuration is
signoff/aludra_dcs_eco1.toml, with a `[frozen]` table and the ECO's goals, and its views are in
`views/eco1`. The LEF is 1.0's, the Liberty files are rebuilt, and the netlist is new
(doc/integration.rst).

`make signoff` builds and signs off both databases, and runs the own checks on both. Its measured
times on this machine (15 cores, 47 GB, `NUM_CORES=8`): release-2 took 2 h 35 min for both releases,
67 minutes of it in the flow and 52 in detailed route, with other runs of this project beside it.
release-1 took 4 h 06 min for 1.0 alone, with the flow built three times by the stamp fault of
0e8ff08.

Listed weaknesses: the mutant survivors (runs and doc/plan.rst give their reasons), the four-state
simulation runs on the Verilog that Yosys elaborates because Icarus 13 cannot read the RTL, SRAM
figures are estimates, and two of the plan's own clock targets are missed inside the specification's
limits (register spread 82.6 ps against 70, port registers 37.9 ps against 30; doc/plan.rst). The
ECO's route holds the clock root nets to the LEF's spacing, not to their non-default rule.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/macro_models/` holds the SRAM models for simulation |
| `tb/` | self-checking top-level testbench |
| `model/` | C reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | ORFS configuration, Tcl hooks and the Python floorplan script |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout and gcc. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs, is:

    make test

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the ECO's bench on its
patched copy (`make test-eco1`: lock, design, bench), the flow through placement,
`signoff --early` on the placed database and the floorplan check. Other targets: `make cases`
regenerates `tests/cases` from the model, `make synth`, `floorplan`, `place`, `cts`, `route` and
`final` run the flow stage by stage, `make eco` runs the ECO round on the routed database,
`make eco1-function`, `eco1-synth`, `eco1`, `checks-eco1` and `fourstate-eco1` build and check release
1.1 (Releases, below),
`make views` writes the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC) into
`build/views-VARIANT/`, `make check-floorplan` checks the placed design, and `make pictures` scales the flow's
own routed and congestion pictures into `doc/`. Global routing repairs slew, setup and hold on its own
parasitics (flow/pre_grt.tcl). The ECO round (flow/eco.tcl) reads sign-off's extracted parasitics and
acts only on a violation there (negative setup or hold slack, a slew or capacitance limit, a slow clock
net): it then repairs, splits clock nets with long routed wire, and reroutes only the nets that it
touched. With nothing to fix it says so and passes the routed block on unchanged.
`make signoff` rebuilds every stage, runs the ECO round on sign-off's own parasitics, writes the views,
runs the whole `signoff` and the own checks; it takes hours and runs outside CI. Its run from a clean
checkout is release-1 (runs/2026-12-23-release.rst).
The committed views come from `make views VIEWS_VARIANT=c5_eco2`, the ECO round on final-c4-17 that
found nothing to fix (SS and FF Liberty each from a session of its own, clock-to-output of
`cor_tvalid` 487.4 ps at SS and 278.0 ps at FF at 5 fF).
Stages depend on the content of their
inputs, so a restored `build/` folder is reused when the sources are unchanged. `build/` may be a link
to a cache folder.

## Own checks

`signoff` makes the sign-off checks. The project's own scripts cover what it does not measure. Each
was seen to fail once on a bad input, as the run records say.

| Check | Command | Bad input that made it fail |
|---|---|---|
| Floorplan and scan targets (utilization, frozen die and core, keep-outs, pin sides, macro orientation, chains, layers) | `make check-floorplan` | utilization target moved to 60%; frozen die given as 440 x 110 um |
| Four-state reset simulation in Icarus: no output unknown after reset | `make fourstate` | a copy with `ofs_tready` undriven |
| Clock skew and insertion delay, port registers within 30 ps of the mean at SS, TT and FF, clock-pin slew within 60 ps at TT | `make check-clock`, with `CLOCK_STAGE=grt` on the global route | the stock tree (+61.7 ps); final-c4-16 with sign-off's TT parasitics (172.6 ps, 326 pins over 60) |
| SLVT share of cells, at most 32% | `make check-vt` | a copy with 40% of cells swapped to SLVT |
| Registers behind clock gates | `make check-gating` | a copy with the gates removed |
| Placed cells against the planned 50,000 | `make check-cells` | a copy with 100,001 extra buffers |
| Scan shift through all 16 chains on the netlist | `make check-scan` | a copy with one scan input tied low |
| Model self-test | `make -C model check` | a wrong expected value |
| Release 1.1 cases: only -128 results move, and to -127 | `make eco1-function` (eco/eco1/compare_cases.py) | a copy with one other byte changed |
| Release 1.1 layout: every net of 1.0 but the 22 rerouted keeps its DEF entry | `make eco1` (eco/eco1/check_wires.py) | a copy with one coordinate moved by 1 nm |

Icarus 13 cannot read some constructs of the RTL directly, so `make fourstate` simulates the Verilog
that the slang front end of Yosys elaborates from it. The block is one flat level, so sign-off timing
is already flat and no separate flat timing script exists.


# Aludra-DCS

Aludra-DCS is the deformable correlation sampler of a stereo depth NPU. For each left-image pixel it
takes a disparity and eight learned offsets from the update unit, places eight sample points in the
right-image feature rows, fetches the four neighbours of each point (32 INT8 channels each),
interpolates them bilinearly and correlates the result with the pixel's left feature vector in eight
groups of four channels. It is one flat ASAP7 block at 1.0 GHz with ten SRAM macros in a 4:1 outline,
built with OpenROAD-flow-scripts.

![Routed and filled Aludra-DCS (run final-c4-3): eight banks along the north edge around the central island, left queue south-west, offset queue north-east](doc/layout.png)

**Status: not signed off.** The block has been taken to GDS once (run final-c4-3) and through the
full sign-off run (signoff-1), which gives SIGNOFF FAIL: setup, hold, clock skew and slew, port slew,
static IR drop and one routing marker are open, as `signoff/pending` lists with their figures. The
RTL is not frozen yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty | WNS -67.8 ps (120 endpoints) | signoff-1 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | -39.1 ps at FF (137 endpoints) | signoff-1 |
| Port-register clock skew | within 50 ps of the mean (sign-off) | 65.0 ps | signoff-1 |
| Placed cells | about 50,000 | 61,244 routed, 51,476 placed before the tree | signoff-1, place-c4-3 |
| Channels per cycle | 4 to 16, nearest 50,000 cells | 4 | synth-c4 |
| Sustained throughput, scaled to 8 channels | at least 0.4 points a cycle | 0.50 (0.25 at 4 channels) | signoff-1 bench |
| Outline | 4:1, 46% starting utilization | 435.9 x 109.1 um die, 46.4% at floorplan | signoff-1, place-c4-3 |
| SLVT share | at most 32% of cells | 10.1% placed | place-c4-3 |
| Static IR drop | 2% per rail | 4.28% VDD, 4.62% VSS | signoff-1 |
| Power on the workload | (estimate) | 74.6 mW, 58.0 mW of it SRAM estimates | signoff-1 |
| DRC, LVS | kit deck clean, every pin traced | 0 and 0 (1 router marker) | signoff-1 |

Each run is described in `runs/`, with the table of all runs in `runs/runs.csv`.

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

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement,
`signoff --early` on the placed database and the floorplan check. Other targets: `make cases`
regenerates `tests/cases` from the model, `make synth`, `floorplan`, `place`, `cts`, `route` and
`final` run the flow stage by stage, `make eco` runs the ECO round on the routed database,
`make views` writes the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC) into
`build/views/`, and `make check-floorplan` checks the placed design. `make signoff` rebuilds every
stage, runs the ECO round on sign-off's own parasitics, writes the views, runs the whole `signoff` and
the own checks; it takes hours and runs outside CI. It has not yet run end to end, and the views have
not yet been written from a routed database. Stages
depend on the content of their inputs, so a restored `build/` folder is reused when the sources are
unchanged. `build/` may be a link to a cache folder.

## Own checks

`signoff` makes the sign-off checks. The project's own scripts cover what it does not measure. Each
was seen to fail once on a bad input, as the run records say.

| Check | Command | Bad input that made it fail |
|---|---|---|
| Floorplan and scan targets (utilization, outline, keep-outs, pin sides, macro orientation, chains, layers) | `make check-floorplan` | utilization target moved to 60% |
| Four-state reset simulation in Icarus: no output unknown after reset | `make fourstate` | a copy with `ofs_tready` undriven |
| Clock skew and insertion delay, port registers within 30 ps of the mean at SS and FF | `make check-clock` | the stock tree (+61.7 ps) |
| SLVT share of cells, at most 32% | `make check-vt` | a copy with 40% of cells swapped to SLVT |
| Registers behind clock gates | `make check-gating` | a copy with the gates removed |
| Placed cells against the planned 50,000 | `make check-cells` | a copy with 100,001 extra buffers |
| Scan shift through all 16 chains on the netlist | `make check-scan` | a copy with one scan input tied low |
| Model self-test | `make -C model check` | a wrong expected value |

Icarus 13 cannot read some constructs of the RTL directly, so `make fourstate` simulates the Verilog
that the slang front end of Yosys elaborates from it. The block is one flat level, so sign-off timing
is already flat and no separate flat timing script exists.


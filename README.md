# Aludra-DCS

Aludra-DCS is the deformable correlation sampler of a stereo depth NPU. For each left-image pixel it
takes a disparity and eight learned offsets from the update unit, places eight sample points in the
right-image feature rows, fetches the four neighbours of each point (32 INT8 channels each),
interpolates them bilinearly and correlates the result with the pixel's left feature vector in eight
groups of four channels. It is one flat ASAP7 block at 1.0 GHz with ten SRAM macros in a 4:1 outline,
built with OpenROAD-flow-scripts.

![Routed and filled Aludra-DCS (run final-c4-16): eight banks along the north edge around the central island, left queue south-west, offset queue north-east](doc/layout.png)

![Routed wires of final-c4-16, drawn by the flow's final report](doc/routed.png)

![Routing congestion of final-c4-16 (red: most used), drawn by the flow's final report](doc/congestion.png)

**Status: not signed off.** The frozen RTL has been taken to GDS (run final-c4-16) and through the full
sign-off run (signoff-2, repeated with `--record` as signoff-2b), which gives SIGNOFF OPEN: 25 checks
pass and three stay open under `signoff/pending`. Setup (+1.5 ps), IR drop
(1.70%), routing (0 markers), DRC and LVS now pass. Open, as `signoff/pending` lists with their
figures: hold (-6.0 ps at FF on six endpoints), port-register clock skew (69 to 72 ps against 50),
clock-pin slew at TT (172.6 ps against 60) and data-pin slew (350 pins over 320 ps at SS). The figures
are in runs/signoff.csv. The
ECO round on signoff-2's parasitics (eco-c4-16) repaired hold, setup and the slow nets on those parasitics
before rerouting, but its detailed
route stopped on DRT-1231 and its retry did not converge, so it gives no database yet
(runs/2026-12-23-second-pass.rst).

**RTL freeze.** The RTL is frozen from the commit "Lane: corner select in a stage of its own (L0)
ahead of the horizontal interpolation" of 23 December 2026. At 46% starting utilization in the 4:1
outline it gives a die of 437.724 x 109.350 um (47,865 um2) and a core of 435.564 x 107.190 um
(46,688 um2) (place-c4-5). After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty | WNS +1.5 ps (func SS) | signoff-2 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | -6.0 ps at FF (6 endpoints), +11.5 ps SS, +8.6 ps TT | signoff-2 |
| Port-register clock skew | within 50 ps of the mean (sign-off) | 69.2 ps SS, 71.7 ps FF | signoff-2 |
| Clock-pin slew | at most 60 ps at TT | 172.6 ps (326 of 12,046 pins over) | signoff-2 |
| Placed cells | about 50,000 | 62,392 routed, 50,919 synthesized | signoff-2 |
| Channels per cycle | 4 to 16, nearest 50,000 cells | 4 | synth-c4 |
| Sustained throughput, scaled to 8 channels | at least 0.4 points a cycle | 0.50 (0.25 at 4 channels) | signoff-2 bench |
| Outline | 4:1, 46% starting utilization | 437.7 x 109.4 um die, 46.4% at floorplan | place-c4-5 |
| SLVT share | at most 32% of cells | 9.2% | make check-vt on final-c4-16 |
| Static IR drop | 2% per rail | 1.70% | signoff-2 |
| Power on the workload | (estimate) | 75.3 mW, 58.1 mW of it SRAM estimates | signoff-2 |
| DRC, LVS | kit deck clean, every pin traced | 0 and pass, 0 router markers | signoff-2 |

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
`build/views/`, `make check-floorplan` checks the placed design, and `make pictures` scales the flow's
own routed and congestion pictures into `doc/`. Global routing repairs slew, setup and hold on its own
parasitics (flow/pre_grt.tcl), and the ECO round (flow/eco.tcl) repairs on sign-off's extracted
parasitics, splits clock nets with long routed wire, and reroutes only the nets that it touched.
`make signoff` rebuilds every stage, runs the ECO round on sign-off's own parasitics, writes the views,
runs the whole `signoff` and the own checks; it takes hours and runs outside CI. It has not yet run end
to end from a clean checkout: in this pass the stages ran one by one (runs/2026-12-23-second-pass.rst).
The views were written once, from the routed final-c4-16 before its ECO round, with the recipe of
`make views` run by hand (SS and FF Liberty each from a session of its own: clock-to-output of
`cor_tvalid` 641 ps at SS and 404 ps at FF). Stages depend on the content of their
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

Icarus 13 cannot read some constructs of the RTL directly, so `make fourstate` simulates the Verilog
that the slang front end of Yosys elaborates from it. The block is one flat level, so sign-off timing
is already flat and no separate flat timing script exists.


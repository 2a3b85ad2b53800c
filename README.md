# Aludra-DCS

Aludra-DCS is the deformable correlation sampler of a stereo depth NPU. For each pixel it interpolates the
four neighbours of eight sample points in the right image bilinearly and correlates the result with the
pixel's left features in eight groups of four INT8 channels. It is one flat ASAP7 block at 1.0 GHz with ten
SRAM macros. Releases 1.0 and 1.1 process four channels a cycle, and the derivative `aludra_dcs_c8` eight.

![Routed and filled release 1.0 (final-c4-17), with eight banks along the north edge around the central island, the left queue south-west and the offset queue north-east](doc/layout.png)

## Targets and results

| Target | Specification | 1.0 | 1.1 | Derivative | Run (1.0, 1.1, derivative) |
|---|---|---|---|---|---|
| Clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 30 ps uncertainty | WNS +6.5 ps (func SS) | +6.5 ps | +16.7 ps | release-1, release-2, signoff-c8-6 |
| Hold | met at SS, TT and FF, 8 ps uncertainty | +19.4 ps SS, +11.9 ps TT, +3.3 ps FF | +19.4, +11.9, +2.9 ps | +26.1, +15.4, +7.0 ps | release-1, release-2, signoff-c8-6 |
| `scan_en`, shift mode | 10 ns, 4,000 ps budget | setup +4.78 ns SS, hold +0.05 ns FF | setup +4.78 ns SS | setup +4.88 ns SS | signoff-timing-base, signoff-eco1d, signoff-c8-6 |
| Port-register clock skew | within 50 ps of the mean | 37.9 ps | 37.8 ps | 29.4 ps SS, 20.8 ps FF, 23.2 ps TT after the tree (own check) | release-1, release-2, check-clock-c8-route-6 |
| Clock-pin slew | at most 60 ps at TT | 41.9 ps | 41.9 ps | 32.8 ps | release-1, release-2, signoff-c8-6 |
| Data-pin slew | at most 320 ps | no pin over | no pin over | no pin over | release-1, release-2, signoff-c8-6 |
| Cells | about 50,000 placed (72,000 planned for the derivative) | 54,400 placed, 50,919 synthesized | 54,406 placed | 72,548 placed, 64,839 synthesized | release-1, release-2, c8-checks-6 and signoff-c8-6 |
| Channels per cycle | 4 to 16 | 4 | 4 | 8 | synth-c4, synth-c4, signoff-c8-6 |
| Sustained throughput | at least 0.4 points a cycle at 8 channels, 1.0 and 1.1 scaled | 0.50 scaled (0.25 at 4 channels) | 0.50 scaled | 0.4989 | release-1, release-2, signoff-c8-6 |
| Outline | 4:1, 46% starting utilization, frozen die | die 437.724 x 109.350 um, core 435.564 x 107.190 um | same | die 457.110 x 114.480 um (52,330 um2), core 454.950 x 112.320 um, frozen; 46.5% at floorplan | release-1, release-2, c8-checks-6 |
| SLVT share | at most 32% of cells | 9.7% | 9.7% | 7.2% | release-1, release-2, c8-checks-6 |
| Static IR drop | 2% per rail | 1.51% | 1.51% | 1.08% VDD, 1.06% VSS | release-1, release-2, signoff-c8-6 |
| Power on the workload | (estimate) | 76.0 mW, 58.0 mW of it SRAM estimates | 76.0 mW | 89.0 mW | release-1, release-2, signoff-c8-6 |
| DRC, LVS | kit deck clean, every pin traced | 0 beyond the stock block, LVS pass, 0 router markers | pass | pass, 0 router markers | release-1, release-2, signoff-c8-6 |
| ECO size | goals set from the cone | | 6 cells added, none removed or moved, 22 nets rerouted | | release-2 |
| Result range | -128 to 127 in 1.0, -127 to 127 from 1.1 on | bench passes | bench passes, only -128 results move | bench passes on 1.1's cases | release-1, release-2, signoff-c8-6 |

## Status

Both releases are signed off. Release 1.0 is commit 96f1c5a, and its figures come from release-1, one
`make signoff` from a clean checkout of 178e5e3 that gave SIGNOFF PASS with the own checks passing
(runs/2026-12-23-release.rst). Release 1.1 is commit ea6a64c, an ECO on 1.0's routed database that clamps
the group correlations to -127 to 127 and changes nothing else at the ports (runs/2026-12-24-eco1.rst).
Its figures come from release-2, one `make signoff` from a clean checkout that gave SIGNOFF PASS for 1.0
(29 checks) and 1.1 (30 checks) with the own checks passing on both (runs/2026-12-24-release.rst).
`signoff run --release` passes for both (signoff-baserel, signoff-eco1r), `signoff/pending` is empty and
both dies lie inside the frozen outline. The table names the run of every other figure.

Release 2.0, commit 4a8cdd0, hands over the signed-off eight-channel derivative `aludra_dcs_c8` with 1.0
and 1.1. Its figures come from release-3, `make signoff` from a clean checkout of 4a8cdd0
(runs/2026-12-24-release-3.rst). That run gave SIGNOFF PASS for 1.0 (29 checks), 1.1 (30) and the
derivative (29), each with the lock check, and the own checks passed on all three. The derivative's
stream was killed for memory in its ECO route and was resumed by `make signoff-derivative` in the same
clone, so make signoff did not end in one piece. Its figures equal the committed records (signoff-c8-2):
all 95 but the RTL simulation time. `signoff run --release` inside the clone gave SIGNOFF PASS for all three, with the record equal
(20, 20 and 19 figures). The table's derivative column is this commit's layout, c8-route-6 (below).

The derivative at this commit holds 18 points of results in each lane, the fewest with which it keeps
the rate of a four-pixel buffer: 0.4989 points a cycle on the workload and its peak of 0.5 (0.5000 on
the peak-rate bench, peak-rate-3). It fills 46.5% of its locked core at floorplan (c8-place-6), and its
SDC derates the SRAM setup and hold checks by 10%. Its layout c8-route-6 ([layout
picture](runs/2026-12-25-c8-route-6.png), runs/2026-12-25-c8-route-6.rst) was built by one `make
signoff-derivative` on b20e450, from synthesis through two ECO rounds on sign-off's parasitics to its
own checks, which all pass (c8-checks-6). signoff-c8-6, `signoff run signoff/aludra_dcs_c8.toml -D
variant=c8_eco2 --record` on that layout, gave SIGNOFF PASS (29 checks) with setup +16.7 ps and hold
+7.0 ps at FF. `signoff/pending` is empty. Release 2.0 (commit 4a8cdd0) remains the
last release; `views/c8` now holds c8-route-6's views.

Open work and listed weaknesses:
- `make signoff` has not yet run in one piece. In release-3 the kernel killed the derivative's ECO route
  for memory, and d8275ac put release 1.1's ECO steps under the route lock. release-4-r1 ran `make
  signoff-release1` of 3ed1511 from a clean clone in one piece: 1.0 and 1.1 signed off again with
  records equal to the committed ones, and 1.0's netlist and DEF hash as release-2's. `make
  signoff-derivative` of b20e450 ran in one piece in the working checkout, from synthesis on
  (c8-route-6), not from a clean checkout: its recorded run failed on `rebuilt`
  alone (signoff-c8-6a), because views/c8 changes only by `make c8-views-update`, and signoff-c8-6
  passed once the new views were copied in.
- Releases 1.0 and 1.1 carry no derate on the SRAM setup and hold checks, since they keep their layout.
  1.0 has +95.8 ps of setup at SS and +4.2 ps of hold at FF at the SRAM inputs, which 10% on the checks
  would make +90.8 ps and -0.8 ps, at bank 0's `wd_in[111]` (sram-r4-10). 1.1's are the same
  (sram-r4-11).
- Some mutants survive, for the reasons that doc/plan.rst gives. Two in the derivative's left ingress
  are caught by its own unit bench, not by the locked bench.
- The derivative's tree meets the plan's 30 ps for port registers with 0.6 ps to spare at SS after the
  tree (+29.4 ps, check-clock-c8-route-6).
- At sixteen channels, which is not built, the locked bench's heights run fails on a gap of 1,326
  cycles between frames, with result buffers of 19, 20 and 32 points alike (c16-bench-2, scratch copies).
- SRAM timing and power rest on typical-only views and the specification's estimates.
- Icarus 13 cannot read some of the RTL, so `make fourstate` simulates the Verilog that Yosys elaborates.
- Two of the plan's own clock targets are missed inside the specification's limits (release-1, doc/plan.rst).
- 1.1's route holds the clock root nets to the LEF's spacing, not to their non-default rule.

## Tools and use

The machine's `signoff` command is the project's sign-off, and only its `SIGNOFF PASS` counts. We also use
OpenROAD-flow-scripts in `$FLOW_HOME` with ASAP7, Yosys with slang, Verilator, Icarus, KLayout and gcc.

`make test` is the test command that CI runs. It covers the function checks of `signoff`, 1.1's bench, the
flow through placement, `signoff --early` and the floorplan check, the derivative's bench and its early
run on its synthesized netlist, the unit bench of the derivative's left ingress with its two mutants, and
the derivative's peak-rate bench, with and without its deeper result buffers, and the derivative's
floorplan check on its placed database. It took 24 min 32 s at
8 threads (ci-12, on e327c4b). The other main targets are:
- `make signoff` rebuilds and signs off 1.0 with 1.1 beside the derivative (`make -j2`), one detailed
  route at a time, and runs the own checks, in about 3.5 hours and outside CI. Its latest run from a
  clean checkout is release-3 (runs/2026-12-24-release-3.rst).
- `make synth`, `floorplan`, `place`, `cts`, `route` and `final` run the flow stage by stage. A stage whose
  inputs hash as before is kept, also in a restored `build/`, which may be a link to a cache.
- `make eco` runs the ECO round on sign-off's parasitics, `make views` writes the hand-off views, and
  `make signoff-round` runs one configuration's flow, extraction, ECO round, views and recorded sign-off.
- `make eco1-function`, `eco1-synth`, `eco1`, `checks-eco1` and `fourstate-eco1` build and check 1.1.
- `make c8-source` and `c8-function` build and check the derivative's patched copy in `build/c8/source`.
- `make c8-synth`, `c8-floorplan`, `c8-place`, `c8-cts`, `c8-grt`, `c8-route`, `c8-final` and `c8-eco` run
  its flow, `make c8-bank-paths` lists its island-to-bank paths, `make c8-ir` runs the own IR analysis
  before routing (`IR_POWER` takes a sign-off power table), and `make c8-checks`, `c8-check-floorplan`,
  `fourstate-c8` and `c8-views` run its own checks and write its views to `build/views-c8_eco2` (its second ECO round).
- `make test-left-ingress` and `left-ingress-mutants` run the derivative's left-ingress unit bench, and
  `make test-c8-peak-rate` and `c8-peak-rate-unmended` its peak-rate bench.
- `make sram-checks` and `c8-sram-checks` give the worst setup and hold slack at the SRAM inputs of the
  ECO round's layout on sign-off's parasitics, as the SDC derates them and with 10% on the SRAM checks.
- `make cases` regenerates `tests/cases`, and `make picture` and `pictures` redraw the pictures in `doc/`.

## Own checks

The project's own scripts cover what `signoff` does not measure. Each was seen to fail once on a bad input,
as the run records say. The block is one flat level, so no flat timing script is needed.

| Check | Command | Bad input that made it fail |
|---|---|---|
| Floorplan and scan targets (utilization, frozen die and core, keep-outs, pin sides and the island's pin window, macro orientation, island and pin channel, an M9 pair over each queue, the derivative's edge pairs, queue M7 pairs and M8 pitch, chains, layers) | `make check-floorplan`, `make c8-check-floorplan` | the utilization target moved to 60%, the frozen die given as 440 x 110 um, the island setting 90 um for the derivative, the M9 straps over the offset queue removed, the derivative's first-pass grid (c8-route-1), which fails the three grid checks, or its netlist with result buffers of 32 or 20 points (48.7%, c8-checks-5; 47.2%, c8-place-6a) |
| Derivative's left ingress: `lf_tready` rate, bursts, frame ends, data and order | `make test-left-ingress`, `make left-ingress-mutants` | the two mutants that survive the locked bench |
| Derivative's peak rate: at least 0.495 points a cycle over rows 4 to 7 at W = 256 with no bank conflicts and `cor_tready` high, every result and frame mark | `make test-c8-peak-rate`, `make c8-peak-rate-unmended` | the derivative with two-pixel result buffers (0.4830 points a cycle, peak-rate-unmended-2), and copies with `cor_tlast` inverted, one data bit flipped or `cor_tvalid` stuck low |
| Static IR drop before routing, against sign-off's power table or an activity estimate | `make c8-ir` (scripts/ir_placed.tcl) | the first pass's grid, 2.17% against the 2% limit (ir-corr-1) |
| Four-state reset simulation in Icarus, with no output unknown after reset | `make fourstate` | a copy with `ofs_tready` undriven |
| Clock skew and insertion delay, port registers within 30 ps of the mean at SS, TT and FF, clock-pin slew within 60 ps at TT | `make check-clock`, with `CLOCK_STAGE=grt` on the global route | the stock tree (+61.7 ps), or final-c4-16 with sign-off's TT parasitics (172.6 ps, 326 pins over 60) |
| SLVT share of cells, at most 32% | `make check-vt` | a copy with 40% of cells swapped to SLVT |
| Registers behind clock gates | `make check-gating` | a copy with the gates removed |
| Placed cells against the planned 50,000 (72,000 for the derivative) | `make check-cells`, `make c8-check-cells` | a copy with 100,001 extra buffers, or a limits file of 30,000 cells |
| Scan shift through all 16 chains on the netlist | `make check-scan` | a copy with one scan input tied low |
| Model self-test | `make -C model check` | a wrong expected value |
| Release 1.1 cases, in which only -128 results move, and to -127 | `make eco1-function` (eco/eco1/compare_cases.py) | a copy with one other byte changed |
| Release 1.1 layout, in which every net of 1.0 but the 22 rerouted keeps its DEF entry | `make eco1` (eco/eco1/check_wires.py) | a copy with one coordinate moved by 1 nm |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog RTL, one module a file, with SRAM models for simulation, and the self-checking testbench |
| `model/`, `tests/cases/` | C reference model and case generator, and the generated test inputs and expected outputs |
| `constraints/`, `flow/` | SDC by mode, ORFS configuration (`config_c8.mk` for the derivative), Tcl hooks, Python floorplan script |
| `eco/`, `derivative/` | release 1.1 and the derivative, as patches to a copy, scripts and make rules |
| `views/` | committed hand-off views of 1.0, of 1.1 in `views/eco1` and of the derivative in `views/c8` |
| `scripts/`, `signoff/` | the project's own checks, and the sign-off configurations of 1.0, 1.1 and the derivative with the locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, review table |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |

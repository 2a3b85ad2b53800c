run,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,placed cells,notes
synth-c8,synthesis,,,,,,9088,67402 (synthesized),trial synthesis at 8 channels; 12700 flops
synth-c4,synthesis,,,,,,6996,50791 (synthesized),trial synthesis at 4 channels; chosen
place-c4-1,placement,-141.2,-1062.8,,,,8321,50636,ideal clock at SS; worst paths lf_ port logic; SLVT 12.1%
place-c4-2,placement,2.0,0.0,,,,8518,51788,ideal clock at SS after registering the stream inputs; SLVT 10.3%
cts-c4-1,clock tree,,,,,,,,SIGSEGV when the hook read the SDC again (set_load on VDD and VSS)
cts-c4-2,clock tree,3,0,-291,,,,,clk_regs behind 11 delay buffers (+62 ps); SRAMs on one register leaf; stopped in hold repair (10081 endpoints)
cts-c4-3,clock tree,,,,,,,,hook error on a register pin without an arrival before the first timing update
cts-c4-4,clock tree,10,0,-258,,,,,2 of 11 delay buffers removed; stopped in hold repair (10090 endpoints)
cts-c4-5,clock tree,,,-117,,,,,own SRAM clock buffers fed from the register tree; hold repair stalled at -94.6 on SRAM wd_in; stopped
cts-c4-6,clock tree,10,0,-51,,,,,SRAM buffers fed beside the clock gates; RSZ-0060 at 11862 hold buffers
cts-c4-7,clock tree,7.8,0,9.8,,,9268,59227,HB cells freed and hold margin 10 ps; 5572 hold buffers; check-clock fails (port registers +45.3 ps SS and +48.6 ps FF); scan shift passes
grt-c4-1,global route,,,,0,,9268,59227,overflow in 18 gcells of the island after the first pass cleared by extra iteration 9; 654220 um
route-c4-1,detailed route (stopped),,,,0,20262,9268,59227,stopped in iteration 1 at 27.7 GB; DRC count is the router's after iteration 0 (19 min)
cts-c4-8,clock tree (no repair),,,,,,,,hooks of cts-c4-7 on the current placement (461 port registers); check-clock passes by 4.1 ps at SS (+25.9) and 1.4 ps at FF (-28.6)
cts-c4-9,clock tree (no repair),,,,,,,,delay chain trimmed by its port registers; early port registers behind 33 own leaf buffers; port registers -6.1 to +25.7 ps SS and -18.2 to +16.4 ps FF
cts-c4-10,clock tree (no repair),,,,,,,,late port registers with over 10 ps of leaf wire moved up one level; row writer tree 3 to 5 ps later; -8.1 to +24.7 ps SS and -15.9 to +16.4 ps FF
cts-c4-11,clock tree,-34.3,-94.1,4.5,,,9735,61242,as cts-c4-10 with a 20 ps wire limit (port_user only); check-clock passes at +21.5 ps SS and +16.4 ps FF; TNS from setup repair; cells without taps and macros; 15 min 17 s on 4 threads
cts-c4-12,clock tree (no repair),,,,,,,,-balance_levels with the hooks of cts-c4-7; same tree and port figures as cts-c4-8 (+25.9 ps SS and -28.6 ps FF)
place-c4-3,placement,2.5,0.0,,,,8467,51476,RTL with the merge reset; ideal clock at SS; SLVT 10.1%; CI's placement gives the same netlist
cts-c4-3,clock tree,-34.3,-94.1,4.5,,,,,on place-c4-3 with post_cts.tcl before cts-c4-11 (port registers +25.9 ps SS and -28.6 ps FF per cts-c4-8); estimated parasitics; 12.7 min on 4 threads
grt-c4-3,global route,,,,0,,,,652161 um; 5.0 min on 6 threads
route-c4-3,detailed route,,,,0,1,,,one M2 spacing marker between net _01680_ and bank 4; 92 min on 6 threads; peak 29.8 GB
final-c4-3,GDS,,,,0,1,,,final report skipped (SKIP_REPORT_METRICS); GDS merged; figures from the sign-off run signoff-1
signoff-1,sign-off,-67.8,-3715,-39.1,0,1,9548,61244,full signoff run on final-c4-3: FAIL on slack, clocks (skew 65 ps; slew 149 ps), electrical, ir (4.62%), routing (1 marker); DRC 0, LVS pass
eco-c4-3,ECO (failed),-11.4,-26.0,10.0,,744,,,ECO round on final-c4-3 with signoff-1's SPEF: repair_design 45 buffers on 38 slew nets; setup -67.8 to -11.4 ps and hold -39.1 to +10.0 ps before routing (parasitics of the unchanged nets); 2738 nets rerouted; detailed route at 744 markers after iteration 1 (4225 after iteration 0) then DRT-1231 (no access point on u_offset_ingress.g_word[1].word[33]/SI) ended the run in iteration 2
grid-base,IR analysis,,,,,,,,committed grid rebuilt on final-c4-3 with signoff-1's power map: 4.28% VDD and 4.62% VSS (as signoff-1)
grid-a,IR analysis,,,,,,,,M7 pairs every 10.8 um: 1.99% VDD and 1.98% VSS
grid-b,IR analysis,,,,,,,,as grid-a with SRAM M5 straps every 2.7 um: 1.59% VDD and 1.48% VSS
grid-e,IR analysis,,,,,,,,as grid-a with SRAM M5 straps 0.216 um every 2.7 um: 1.42% VDD and 1.32% VSS; now in flow/pdn.tcl
synth-c4-4,synthesis,,,,,,,,RTL with the lane's select ring; 2 min on 8 threads
cts-c4-13,clock tree,7.9,,-25.8,,,,57883,select-ring RTL; leaves of at most 12 sinks within 20 um; hold repair stopped at its 10% buffer limit (5828 buffers); check-clock fails (+39.2 ps at the result merge's output registers)
grt-c4-13,global route (stopped),-41.8,,,0,,,,setup repair on global-route parasitics from -251.8 ps stalled at about -42 ps on lane L1 (stage1_top and stage1_bottom); stopped after 16 min
cts-c4-14,clock tree (variant t14),7.9,,-25.8,,,,,cts-c4-13's placement with the late-register move checked against every port register: same tree (the move was not the cause)
synth-c4-5,synthesis,,,,,,,50929 (synthesized),RTL with the lane's L0 stage (frozen RTL)
place-c4-5,placement,,,,,,,,die 437.724 x 109.350 um; core 435.564 x 107.190 um; 46.4% at floorplan; 16 chains of 752-753 flops
cts-c4-15,clock tree,12.3,0.0,-20.0,,,,,late clock gates moved up (one gate twice); hold repair at its 10% limit (5954 buffers); check-clock passes (-18.3 ps SS and +20.9 ps FF)
grt-c4-15,global route (stopped),9.4,0.0,-42.5,0,,,,setup met; hold repair with BUFx2 alone did not converge (1936 buffers in 10 min; TNS -2475 to -2497 ps); stopped
grt-c4-16,global route,9.4,0.0,-15.3,0,,,,hold repair with HB cells capped at 5%: -67.9 to +15.0 ps with 2256 buffers before the last incremental route; -15.3 ps (TNS -103 ps) re-estimated after it; 697689 um; 28 min on 8 threads
route-c4-16,detailed route,,,,0,0,,,87.6 min on 8 threads; peak 30.7 GB; 21288 markers after iteration 0; none from iteration 6
final-c4-16,GDS,,,,0,0,,62392,final report pictures in doc/; check-vt 9.2% SLVT; check-gating 98.2%; check-scan passes
signoff-2,sign-off,1.5,0,-6.0,0,0,9876,62392,full signoff run on final-c4-16: 23 pass; FAIL on ir and routing (pending rows no longer needed) and record (signoff-1's figures); open slack (hold -6.0 ps FF), clocks (skew 69.2 ps; slew 172.6 ps TT), electrical (350 pins); IR 1.70%; power 75.3 mW
eco-c4-16,ECO (stopped),10.0,0.0,15.0,,682,,,on signoff-2's SPEF: 48 slew buffers, 33 clock nets split, 699 hold buffers, setup +10.0 and hold +15.0 ps before rerouting 1667 nets; route attempt 1 stopped on DRT-1231 in iteration 2 (682 markers after iteration 1); the retry left 22012 after its iteration 0 and was stopped
signoff-2b,sign-off,1.5,0,-6.0,0,0,9876,62392,signoff-2 repeated with --record after the pending rows for ir and routing were removed: SIGNOFF OPEN; 25 pass; open slack, clocks, electrical; figures equal signoff-2's
views-c4-16,hand-off views,,,,,,,,SS and FF Liberty (one corner a session) and LEF from final-c4-16; cor_tvalid clock-to-output 641 ps SS and 404 ps FF
place-c4-17,placement,,,,,,,,frozen die 437.724 x 109.350 um and core 435.564 x 107.190 um as numbers; 46.0% at floorplan (synthesized cells); check-floorplan passes; 16 chains of 752-753 flops
cts-c4-17a,clock tree (variant t1),,,,,,,,136 gates split into 1415 of at most 12 registers and 58 taps for 211 ungated registers; root net alone buffered: 7 BUFx12f on every path; check-clock mean 299.1 ps SS and 47.7 ps first to last; hold repair at its limit (5861 buffers over 9147 endpoints)
cts-c4-17b,clock tree (probe t2),,,,,,,,cts-c4-17a with the chains stitched by clock group; stopped before hold repair: at FF under 10 ps 1308 SRAM inputs 366 port registers 351 scan inputs 134 other
cts-c4-17,clock tree,18.8,0.0,8.9,,,,,variant c5 from synthesis: 1421 gates and 62 taps; SRAM clocks one level up; clock wire fitted to extraction; hold margin 10 ps; 1783 hold buffers; check-clock mean 289.8 ps SS and 62.9 ps first to last; port registers -20.2 ps SS and -17.4 ps FF
grt-c4-17,global route,15.3,0.0,,0,,,54400,no overflow (M6 25.2%); 680216 um; repair 163 slew buffers (15% margin) 30 setup 77+1 hold; 7.3 min on 8 threads; check-clock on the global route: port registers -34.8 ps SS (own window 30 fails) -27.3 TT -25.8 FF; clock-pin slew 41.8 ps TT none over 60
eco-c4-16b,ECO (route terminated),10.0,0.0,15.0,,6574,,,make eco-repair and eco-route on final-c4-16 with signoff-2's SPEF on 5 threads: repair as eco-c4-16 (48 slew buffers; 33 clock nets split; 699 hold buffers; setup +10.0 and hold +15.0 ps before rerouting); 1788 nets rerouted (121 kept wires touching their own pin in two gcells; _16979_ among them); 6574 markers after iteration 0 (32.3 min; peak 28.7 GB); ended by SIGTERM from outside the run early in iteration 1
eco-c4-16c,ECO routed + GDS,,,,,0,,,make eco-route from eco-c4-16b's 6_eco_preroute.odb on 5 threads: no DRT-1231; markers 6574/974/798/9/3/3/0 after iterations 0 to 6; 77 min detailed route; peak 29.1 GB; variant ecofix to 6_final.odb and GDS
slack-eco-c4-16c,sign-off (parasitics and slack only),-31.8,-39.2,-22.5,,,,,signoff --only parasitics,slack on eco-c4-16c (variant ecofix): setup -31.8 ps func SS (3 endpoints; u_left_ingress.lf_tready); hold -22.5 ps FF (11 endpoints) and -17.3 ps SS (1); u_crossbar.g_lane[0].select_point[1] SI
route-c4-17,detailed route,,,,0,0,,,38 min on 8 threads; peak 29.5 GB; 19829 markers after iteration 0; none at the end
final-c4-17,GDS,,,,0,0,9067,54400,release database (variant c5); check-vt 9.7% SLVT; check-gating 1421 gates; check-scan passes; check-floorplan passes
signoff-3,sign-off,6.5,0,3.3,0,0,9067,54400,SIGNOFF PASS (29 pass) on final-c4-17 with --record; port skew 37.9 ps; clock-pin slew 41.9 ps TT; IR 1.51%; power 76.0 mW (58.0 SRAM estimates)
eco-c4-17,ECO,25.6,0.0,3.8,,0,,,on signoff-3's extraction: 35 hold buffers; 235 nets rerouted (101 stale pin contacts); route 16.8 min to no marker; estimate after route; not judged by sign-off
views-c4-17,hand-off views,,,,,,,,LEF; SS and FF Liberty one corner a session; func and shift SDC; cor_tvalid 487.4 ps SS and 278.0 ps FF at 5 fF
signoff-3r,sign-off release,6.5,0,3.3,0,0,9067,54400,signoff run --release on final-c4-17: SIGNOFF PASS (30 pass)
signoff-4e,sign-off,5.4,0,2.5,0,0,9074,,signoff on eco-c4-17 (variant c5_eco; not recorded): 29 pass; rebuilt fails against views from final-c4-17; setup and FF hold below signoff-3's; the ECO's margin repair gains nothing
eco-c4-17b,ECO,6.5,0,4.2,,0,9067,54400,ECO with the violation gate on signoff-3's extraction (variant c5_eco2): FLW-0919 nothing to fix; DEF and netlist identical to final-c4-17
views-c4-17b,hand-off views,,,,,,,,views from eco-c4-17b; equal to views-c4-17 except the generator line; committed under views/
eco-c4-17c,ECO,6.5,0,4.2,,0,9067,54400,repair step of the changed script on final-c4-17 (variant c5_eco3): FLW-0930 nothing to fix on sign-off's parasitics
release-1,make signoff (clean checkout),6.5,0,3.3,0,0,9067,54400,commit 178e5e3; SIGNOFF PASS (28 pass; lock n/a in the clone); netlist and DEF equal to final-c4-17; ECO found nothing to fix; own checks pass; 4 h 06 min with three flow builds (/dev/null a regular file on the host)
rebuild-1,GDS,6.5,0,3.3,0,0,9067,54400,make final from an empty build folder at 8 threads (commit 96f1c5a flow inputs) in 62 min; ECO round FLW-0930 nothing to fix (setup 6.5 ps hold 4.2 ps on sign-off's extraction); views LEF Liberty and func SDC byte for byte views/
signoff-timing-base,sign-off (timing),6.5,0,3.3,,,,,--only timing on rebuild-1 with scan_en free in shift: 8 of 8 pass; shift setup +4.78 ns SS; every func figure equals release-1's
eco1-a1,ECO route,,,,,,,,whole-block detailed_route on the edited 1.0 database: DRT-1231 on u_lane_a.g_slot[0].slot_data[155]/SE (scan enable; untouched) after 6 min at 29 GB
signoff-eco1,sign-off,-4.3,-10.7,,,,,,ECO attempt 2 with LVT cells (DEF round trip): setup -4.3 ps through bits 4 to 6; 4 nets without parasitics (cell and net of one name); stopped
signoff-eco1b,sign-off,6.5,0,2.9,,10,,54406,ECO attempt 2 with SLVT cells: 27 pass; routing fails on 10 M3 corner spacing faults against held nets; stopped before the end
signoff-eco1-function,sign-off (function),,,,,,,,patched copy: lock design bench coverage mutants pass
eco1-a3,ECO,,,,,0,,54406,make eco1: 6 cells added (SLVT) 8 fill cells removed; route attempt 1 12 faults (drt::check_drc) attempt 2 none; CHECK WIRES PASS (56022 nets of 1.0 unchanged 22 as routed); 12 min
signoff-eco1d,sign-off,6.5,0,2.9,0,0,9068,54406,signoff/aludra_dcs_eco1.toml on eco1-a3: 29 pass; rebuilt (views/eco1 not yet committed) and record (no row yet) fail; frozen cells_added 6 removed 0 moved 0 nets_rerouted 22
checks-eco1,own checks,,,,,,,54406,check-clock (1.0 tree after CTS) vt 9.7% gating 11835 of 12046 cells 54406 scan 16 chains all pass; fourstate-eco1 pass
views-eco1,hand-off views,,,,,,,,make views VIEWS_VARIANT=eco1: LEF equal to 1.0's; Liberty +1.1 um2 area and +5 aF clock pin; SDC mean arrival 267.6 ps; committed under views/eco1
signoff-eco1e,sign-off,6.5,0,2.9,0,0,9068,54406,signoff/aludra_dcs_eco1.toml on eco1-a3 with --record: SIGNOFF PASS (30 pass; lock included)
signoff-eco1r,sign-off --release,6.5,0,2.9,0,0,9068,54406,signoff/aludra_dcs_eco1.toml --release on eco1-a3: SIGNOFF PASS (31 pass)
signoff-baserec,sign-off,6.5,0,3.3,0,0,9067,54400,signoff/aludra_dcs.toml with --record on rebuild-1 (variant eco) and scan_en free in shift: SIGNOFF PASS (29 pass); timed endpoints 67545
release-2,make signoff (clean checkout),6.5,0,3.3,0,0,9067,54400,commit 4e98e8f then ea6a64c (views/eco1 pulled at 04:21); 1.0 SIGNOFF PASS (29 pass) and 1.1 SIGNOFF PASS (30 pass); own checks pass on both; netlist and DEF of 1.0 equal rebuild-1's; 2 h 35 min at NUM_CORES=8
signoff-baserel,sign-off --release,6.5,0,3.3,0,0,9067,54400,signoff/aludra_dcs.toml --release on rebuild-1 (variant eco) with scan_en free in shift: SIGNOFF PASS (30 pass)
c8-synth-1,synthesis,,,,,,,65303 (synthesized),aludra_dcs_c8: 1.0's RTL with 1.1's clamp at 8 channels and the top renamed; 22239.4 um2 of which 13153.1 um2 macros; 1 min 48 s
c8-place-1,placement,,,,,,,64559,die 457.596 x 114.480 um sized for 46.0% (10377 um2 cells); island 130 um; M9 offset 19.6 um; bank paths SRAM +153.5 gate +291.3 staging +219.7 ps at SS ideal clock; report crashed (signal 11) after its table and gave no WNS; check-floorplan passes (46.4%); SLVT 13.0%; 13806 flops in chains of 862-863
c8-place-2,placement,-62.0,-62.0,,,,,,rtl_staged_load.patch; 64586 cells synthesized; die 457.542 x 114.210 um by the script; bank paths SRAM +111.6 gate +779.1 staging +387.0 ps; one endpoint u_left_ingress.lf_tready through the queue's pop logic at the west end
c8-place-3,placement,-21.6,-22.9,,,,,,rtl_left_ready.patch; lf_tready +17.9 ps; worst lane a stage3_product[126] and [127]; bank paths SRAM +106.4 gate +775.7 staging +385.1 ps; die 457.110 x 114.480 um core 454.950 x 112.320 um at 46.0% (10353 um2 cells); M9 offset 18.8 um; outline frozen in flow/config_c8.mk (52330.0 um2)
rebuild-2,GDS,,,,,,,,release 1.0 rebuilt from floorplan with the derivative's floorplan and grid scripts; netlist and DEF hash as release-2's (sha256 08f06557... and ddb722d4...); placement WNS +22.9 ps (lf_tready); bank paths SRAM +159.1 gate +368.9 staging +261.8 ps; 69 min at NUM_CORES=8 on 7 cores
c8-route-1,GDS,9.8,0,10.0,0,0,11236,69118,frozen outline; placement equal to c8-place-3; WNS TNS and hold after global-route repair; tree port registers -25.1 to +61.5 ps of the mean (offset ingress); bank paths at global route SRAM +14.4 gate +467.1 staging +269.2 ps; detailed route 56 min 54 s 34.0 GB; 0 violations
signoff-c8-1,sign-off,5.6,0,4.3,0,0,11236,69118,signoff/aludra_dcs_c8.toml on c8-route-1: SIGNOFF FAIL (26 pass); slew 27 pins over 320 ps (worst 345.0 ps at FF); IR 2.19% VDD 2.24% VSS; port skew 35.0 ps SS; 86.8 mW; bench 0.4793 points a cycle at 8 channels; 25 min at -j 8
d6-clean,bench,,,,,,,,clean clone with build/ empty: make c8-function then signoff run signoff/aludra_dcs_c8.toml --only lock design bench; build/ held only the derivative's copy; 12 runs pass; 0.4793 points a cycle
ci-1,make test (clean clone),,,,,,,,.ci/run on commit 051f2ce with an empty HOME at NUM_CORES=6 beside the derivative's detailed route: passed in 16 min 55 s including make test-c8
ir-placed-c8-1,IR on placement,,,,,,,,scripts/ir_placed.tcl on c8-place-3's database: static drop 1.65% VDD and 1.64% VSS against 2% with a global activity of 0.2 (33.2 mW of cells) and the specification's SRAM estimates; offset queue 0.78%; clock-gate power spread over its registers since the tree splits every gate (left on the unsplit gate: 4.05% and 4.38%)
ir-placed-base-1,IR on placement,,,,,,,,scripts/ir_placed.tcl on release 1.0's placement (rebuild-2) for comparison: 1.19% VDD and 1.21% VSS
rebuild-3,GDS,,,,,,,,release 1.0 from global route with global routing as a stage of its own (commit a4f465b): netlist and DEF hash as release-2's (08f06557... and ddb722d4...); 47 min 33 s at NUM_CORES=8
ci-2,make test (clean clone),,,,,,,,.ci/run on commit a4f465b with an empty HOME at NUM_CORES=6: passed in 14 min 11 s
ir-corr-1,IR on the routed block,,,,,,,,scripts/ir_placed.tcl with signoff-c8-1's power table (IR_POWER) on signoff-c8-1's database at TT: 2.17% VDD and 2.23% VSS at clkbuf_leaf_87_clk against sign-off's 2.19% and 2.24% at the same instance
ir-corr-est-1,IR on the routed block,,,,,,,,scripts/ir_placed.tcl with activity 0.2 on every net on signoff-c8-1's database at TT: 2.70% VDD and 2.80% VSS at clkbuf_leaf_87_clk
grid-trial-0,IR trial,,,,,,,,c8-route-1's grid drawn again by a scratch script on signoff-c8-1's database; signoff-c8-1's power table: 2.17% VDD 2.23% VSS
grid-trial-1,IR trial,,,,,,,,as grid-trial-0 with M5 pairs beside six macro edges: 1.79% VDD 1.77% VSS at the offset queue
grid-trial-2,IR trial,,,,,,,,as grid-trial-1 with M6 straps every 5.4 um over the queues: 1.50% VDD 2.03% VSS at the offset queue; dropped
grid-trial-3,IR trial,,,,,,,,as grid-trial-1 with an M7 pair and one M8 pair over the offset queue: 1.49% VDD 1.41% VSS in the island
grid-trial-4,IR trial,,,,,,,,as grid-trial-1 with an M7 pair over the offset queue and M8 every 8.1 um: 1.39% VDD 1.32% VSS in the island
grid-trial-5,IR trial,,,,,,,,committed flow/pdn.tcl with c8-route-2's grid.tcl on signoff-c8-1's database: 1.39% VDD 1.32% VSS in the island; offset queue 0.82% and 0.89%
cts-trials-1,tree trials,,,,,,,,about 40 tree builds on c8-route-1's placement with a scratch script; worst port register from the mean at SS on placement parasitics: +54.5 ps as built; +25.6 to +56.5 ps with the builder's clusters; -21.5 to +27.5 ps with leaves of 6 to 8 gates in 24 to 30 um and dummy loads and repeaters on long hangs (runs/2026-12-24-c8-clock.rst)
rebuild-4,GDS,,,,0,,,,release 1.0 from floorplan with the closure's floorplan grid tree and IR scripts (671ee8a and later): 5_1_grt.odb sha1 4f08bf3a10c9... as in rebuild-2 and rebuild-3; netlist and DEF hash as release-2's (sha256 08f06557... and ddb722d4...); tree port registers -23.2 to +20.8 ps as before; its first detailed route was killed for memory beside signoff-c8-3 and was run again alone at NUM_CORES=8
c8-route-2,GDS,10.2,0,10.0,0,0,,70555,closure pass from synthesis with edge pairs queue M7 pairs M8 every 8.1 um; leaf groups of 6 in 30 um with 1559 dummy loads and 11 repeaters; SLEW_MARGIN 20; 306 leaf buffers; 1984 hold buffers after the tree; WNS and hold after global-route repair; detailed route 0 violations in 55 min at 34.8 GB
check-clock-c8-2,tree,,,,,,,,scripts/check_clock_tree.tcl on c8-route-2 after the tree: port registers +29.0 ps SS +19.0 ps FF +22.6 ps TT (limit 30); clock-pin slew 29.7 ps at TT; on the global route's parasitics -27.1 ps SS -20.0 ps FF +22.4 ps TT and 56.8 ps slew at TT
ir-cts-c8-2,IR after the tree,,,,,,,,scripts/ir_placed.tcl on c8-route-2's 4_cts.odb at TT: 1.15% VDD 1.04% VSS with signoff-c8-1's power table (2077 instances on the estimate); 1.42% VDD 1.35% VSS with activity 0.2
signoff-parasitics-c8,extraction,,,,,,,,signoff run --only parasitics on c8-route-2 (variant c8) for the ECO round
c8-eco-2,ECO,14.2,0,10.0,0,0,,70631,make c8-eco-repair and c8-eco-route on signoff-parasitics-c8: setup -0.8 ps and hold +3.8 ps before; 2 threshold swaps 63 hold buffers; 290 nets rerouted (138 for stale pin contacts); 0 router violations; figures after repair on sign-off's parasitics
views-c8-2,views,,,,,,,,make c8-views on c8_eco into build/views-c8_eco; copied to views/c8 by make c8-views-update
signoff-c8-2,sign-off,14.2,0,6.2,0,0,11338,70631,signoff/aludra_dcs_c8.toml --record on c8_eco: every check passed; verdict SIGNOFF FAIL only for the three pending rows of the first pass (nothing failed under them); IR 1.18% VDD 1.10% VSS; no slew or capacitance miss; port skew 31.7 ps SS; clock-pin slew 55.0 ps TT; 88.4 mW; mutants 27 of 30
ci-3,CI,,,,,,,,.ci/run on a clean clone of 671ee8a with an empty HOME at 6 threads beside a detailed route: pass in 15 min 49 s
signoff-c8-3,sign-off,14.2,0,6.2,0,0,11338,70631,signoff/aludra_dcs_c8.toml --release on c8_eco after signoff-c8-2 recorded its figures and signoff/pending was emptied: SIGNOFF PASS (30 passed; N/A frozen antenna levels faults); record 19 of 19 equal
ci-4,CI,,,,,,,,.ci/run on a clean clone of b069d89 with an empty HOME at 6 threads beside a detailed route: pass in 18 min 0 s
ci-5,CI,,,,,,,,.ci/run on a clean clone of 4a8cdd0 with an empty HOME at 6 threads beside a detailed route: pass in 15 min 43 s
release-3,GDS,,,,0,0,,,make signoff NUM_CORES=8 from a clean clone of 4a8cdd0 (two streams side by side): 1.0 and 1.1 SIGNOFF PASS with lock (29 and 30 checks) and own checks pass; derivative's ECO route killed for memory beside release 1.1's ECO steps; make exit 2 after 3 h 27 min; make signoff-derivative in the same clone then gave SIGNOFF PASS for aludra_dcs_c8 (29 checks with lock) and own checks pass in 1 h 33 min; all three records equal the committed runs/signoff.csv (runs/2026-12-24-release-3.rst)
release-3-rel,sign-off,,,,,,,,signoff run --release inside release-3's clone: aludra_dcs SIGNOFF PASS 30 (record 20 of 20); aludra_dcs_eco1 SIGNOFF PASS 31 (record 20 of 20); aludra_dcs_c8 SIGNOFF PASS 30 (record 19 of 19); lock passed in each
ci-6,CI,,,,,,,,.ci/run on a clean clone of 1b5a904 with an empty HOME at 8 threads: pass in 15 min 20 s
signoff-c8-bench-2,sign-off function,,,,,,,,signoff run --only lock design bench on the derivative's copy with rtl_result_depth (e003f60): 15 of 15 bench runs pass; workload 0.4989 points a cycle (0.4793 before); first result latency 32 cycles
peak-rate-1,simulation,,,,,,,,make test-c8-peak-rate (tests/peak_rate; Yosys-elaborated copy under Icarus) at W = 256 with no bank conflicts and cor_tready high: 0.5000 points a cycle with rf_ every cycle and at 30%; W = 16 with zero offsets 0.5000
peak-rate-unmended-1,simulation,,,,,,,,make c8-peak-rate-unmended (copy without rtl_result_depth): 0.4830 and 0.4825 points a cycle; W = 16 with zero offsets 0.4848 and 0.4839; the bench fails on the rate alone as required
c16-bench-1,simulation,,,,,,,,scratch copies of the derivative's sources at CHANNELS_PER_CYCLE = 16 outside make; locked bench under Verilator: workload 0.8165 with rtl_result_depth and 0.7534 without; peak run 0.9446 and 0.8136; peak-rate bench 0.8881 and 0.7823 (rf_ every cycle); the same set-up at 8 channels reproduced 0.4793 and 0.4840 without the patch
ci-7,CI,,,,,,,,.ci/run on a clean clone of e003f60 with an empty HOME at 6 threads beside a detailed route: pass in 21 min 40 s
c8-route-3,GDS,-305.0,,-38.3,0,0,,81578,derivative from synthesis at e003f60 (four-pixel result buffers; SRAM check derate; 20% slew margin at every repair) at 8 threads; 48.7% at floorplan in the locked outline; grt no overflow; detailed route 0 violations in 63 min (36.5 GB); ECO round c8_eco on sign-off's SPEF from setup -57.7 and hold -8.4 ps; figures are signoff-c8-4's (runs/2026-12-25-c8-result-buffer.rst)
signoff-c8-4,sign-off,-305.0,,-38.3,,,,,signoff run signoff/aludra_dcs_c8.toml --record on c8-route-3's ECO round: SIGNOFF FAIL on electrical (95 slew pins at SS; 105 at FF; 1 capacitance), slack (setup -305.0 ps at SS behind ECO hold buffer wire17921; hold -38.3 ps at FF on result-entry scan inputs) and clocks (clock-pin slew 102.6 ps at TT on 3 pins); bench 0.4989 points a cycle; record not committed
c8-sram-3,report,,,,,,,,make c8-sram-checks on c8-route-3 (c8_eco) with sign-off's SPEF and the SRAM check derate: setup +53.6 ps at SS, hold +10.0 ps at FF
c8-fp-4,floorplan,,,,,,,,make c8-floorplan with the outline unfrozen on the four-pixel netlist: cells 11558 um2; 46% gives a die of 469.206 x 117.180 um (54982 um2) against the locked goal of 52331 um2; the outline stays frozen
sram-r4-10,report,,,,,,,,make sram-checks on release-4-r1's 1.0 layout (eco variant) with its sign-off SPEF: setup +95.8 ps at SS; hold +4.2 ps at FF at bank 0 wd_in[111]; with 10% on the SRAM checks +90.8 and -0.8 ps
sram-r4-11,report,,,,,,,,make sram-checks on release-4-r1's 1.1 layout (eco1) with its sign-off SPEF: the same four figures as sram-r4-10
se-trace-1,report,,,,,,,,OpenSTA on c8-route-3's c8_eco with sign-off's FF SPEF in flow mode: scan_en to u_lane_a.g_result_entry[24].u_entry_gate.u_icg_14/SE; load_slew14226 (BUFx24; 97 pins; 84.7 fF) drives 20.3 ps and the routed wire adds 143.0 ps to 429.6 ps at the pin
release-4-r1,sign-off,,,,,,,,make signoff-release1 NUM_CORES=8 from a clean clone of 3ed1511 with an empty HOME (route lock shared with the derivative's run c8-route-3): 1.0 SIGNOFF PASS (29 checks) and 1.1 SIGNOFF PASS (30) and the own checks of both pass; 1.0 netlist and DEF hash as release-2's; both records equal the committed runs/signoff.csv; 08:51 to 13:02
c8-eco2-3,ECO,,,,,,,,second ECO round on c8-route-3's c8_eco with signoff-c8-4's SPEF (variant c8_eco2): read setup -305.0 ps; hold -38.3 ps; 115 slew and 1 capacitance violations; its repair on the incremental global route found 4 slew violations and repaired 6 setup and 86 hold endpoints
ci-8,CI,,,,,,,,.ci/run on a clean clone of c95273e with an empty HOME at 6 threads beside a detailed route: pass in 17 min 35 s
signoff-c8-eco2,sign-off,-224.4,,8.9,,,,,signoff run --only parasitics slack electrical clocks on c8-eco2-3 (routed with 0 violations): hold and capacitance met; setup -224.4 ps at SS on u_left_ingress.buffer_count[1] through two ECO HB1 hold buffers on long wire; test-enable slews 85 pins at SS and 103 at FF (0.430 ns); clock-pin slew 102.6 ps at TT on 3 pins
bc-trace-1,report,,,,,,,,OpenSTA on c8-eco2-3 with signoff-c8-eco2's SS SPEF: u_left_ingress.buffer_count[1] feedback through eight buffers and twelve gates and two HB1 hold buffers (231.6 and 336.4 ps slew on 12.4 and 14.6 fF)
c8-cts-4,CTS,8.7,,-3.5,,,,,derivative to the tree with REPAIR_MAX_FANOUT = 24 at the enable-net repair: 928 fanout violations; 2383 buffers in 1018 nets (+0.8% area); 325 test-enable nets of the gates with at most 24 loads; not routed
c8-grt-4,global route (unfinished),-45.0,,,,,,,c8-cts-4's netlist at global route: the setup repair was at -45.0 ps on 307 endpoints after 1906 iterations when the session ended (c8-route-3 ended at its +10 ps margin); the fanout limit of 24 applies to every net
ci-9,CI,,,,,,,,.ci/run on a clean clone of b808e74 with an empty HOME at 6 threads beside a global route: pass in 16 min 52 s
c8-cts-5,CTS,7.5,,-3.5,,,,,derivative from synthesis with the test-enable split in flow/pre_cts.tcl (ENABLE_FANOUT 16; ENABLE_SPAN 40 um; BUFx4f RVT) in place of REPAIR_MAX_FANOUT: 415 test-enable nets of at most 497 loads; 408 split by 1520 buffers; the enable repair then fixed 110 slew and 7 capacitance violations with 327 buffers; port registers -38.0 to +37.4 ps of the mean on the tree's estimate
port-lat-1,report,,,,,,,,OpenSTA on c8-cts-5's 4_cts.odb at SS (placement estimate; scratch script): port registers -34.4 ps (u_left_ingress.port_valid behind tap clkbuf_tap_60 at x 366) to +35.2 ps (u_left_ingress.port_data[98] at x 36); the late branch crosses two hang repeaters (clkbuf_hang_0 on the first level of the west half; clkbuf_hang_12 before its leaf group)
c8x-cts-1,CTS,13.0,,-0.3,,,,,trial from c8-cts-5's placement (variant c8x; not kept): a matching repeater on each sibling of a long hang (148 more) gave port registers -41.2 to +31.3 ps of the mean (-38.0 to +37.4 without); the spread did not shrink and the option was dropped
eco-test-1,ECO (repair only),,,,,,,,flow/eco.tcl repair step with the hold buffers freed only for the hold repair and the far-move check on c8-eco2-3 with signoff-c8-eco2's SPEF (variant c8_ecot; not routed): setup -224.4 ps read; repair_timing sized the path's two HB1 buffers up and reached +10.3 ps; 1 of 4 new or resized cells moved 9.6 um in legalization (no neighbours in the window)
c8x-cts-2,CTS,9.9,,7.8,,,,,trial from c8-cts-5's placement (variant c8x; not kept): each hang repeater at the middle of its hang in place of 10 um from the driver: port registers -38.0 to +38.9 ps of the mean on the tree's estimate; dropped
c8x-cts-3,CTS,8.8,,-1.7,,,,,trial from c8-cts-5's placement (variant c8x): repeaters only on hangs beyond 100 um (5 in place of 50): own clock check after the tree passes: port registers -28.1 ps at SS (skew 59.3 ps from 76.0); +26.0 ps at FF; +24.1 ps at TT; clock-pin slew 27.9 ps at TT; taken into flow/config_c8.mk
slew-net-1,report,,,,,,,,OpenSTA on c8-route-4's routed block (c8) with sign-off's SS SPEF (scratch script): 66 pins over the 320 ps slew limit; the signal misses are two placement buffers' nets (net10070: BUFx5 SLVT with 35 result-entry and collect data pins over 142.7 x 50.8 um; 151.5 ps at the driver and 477.0 ps at the far pin; net10037: BUFx5 with 30 pins over 126.6 x 34.0 um); the rest are leaf group buffers' inputs on clock nets (up to 367.6 ps)
split-test-1,report,,,,,,,,the ECO round's new wire-slew split on c8-route-4's routed block with sign-off's SS SPEF (scratch session; not routed): 66 pins read; 2 signal nets split by 16 buffers into groups of at most 8 within 30 um (three levels for net10070); 1.6 GB
split-test-2,report,,,,,,,,the wire-slew split with sign-off's SS and FF SPEF both read (scratch session on c8-route-4's c8): 66 violations counted and 66 pins read from the report; the same 2 nets and 16 buffers; a report line with VIOLATED that does not parse stops the round (FLW-0973; shown with a substituted report)
c8-route-4,detailed route,-58.7,-152.4,-0.4,0,0,,83056,derivative from synthesis at c0e14ca (test-enable split) at 8 threads: grt no overflow (setup +10.1 ps; hold +10.0 ps); detailed route 0 violations in 53 min (37.2 GB); on sign-off's SPEF (build/signoff-parasitics-c8) setup -58.7 ps (u_lane_a.result_read[0] to u_result_merge.cor_tdata[55]; worst-1); hold -0.4 ps; 66 slew violations (slew-net-1); 0 test-enable pins among them; its ECO route stopped at the write after routing because flow/eco.tcl was edited while the step ran; superseded by c8-route-5
c8-route-5,GDS,-6.7,-13.6,-3.6,0,0,,,derivative from synthesis at 6f2921a (test-enable split; hang repeaters beyond 100 um) at 8 threads: grt no overflow (setup +10.3 ps; hold +10.0 ps; 18.5 min); detailed route 0 violations; on sign-off's SPEF setup -48.7 ps (u_lane_a.result_read[0] to u_result_merge.cor_tdata[55]; worst-2); hold +0.5 ps; 13 slew violations; ECO round c8_eco (a91f40d): 7 clock nets split; 2 signal nets needed no split; 40 setup endpoints repaired by 15 resizes; 115 hold buffers; 2 hold buffers 17.8 and 17.9 um from their place beside a macro; 0 router violations; figures are signoff-c8-5q's
signoff-c8-5q,sign-off (part),-6.7,-13.6,-3.6,,,,,signoff run --only parasitics slack electrical clocks on c8-route-5's c8_eco: electrical and clocks pass (no slew, capacitance or clock-pin slew miss); setup -6.72 ps at SS on 3 endpoints (u_lane_b.stage1_top[47]); hold -3.57 ps at FF on 2 endpoints (u_row_writer.port_data[6] SI) in func and shift
check-clock-c8-route-5,report,,,,,,,,make c8-check-clock equivalent (scripts/check_clock_tree.tcl at SS FF TT) on c8-route-5 after the tree: port registers -28.1 ps at SS; +26.0 ps at FF; +24.1 ps at TT (limit 30); clock-pin slew 27.9 ps at TT; skew 59.3 ps at SS
c8-checks-5,report,,,,,,,,make -k c8-checks c8-check-floorplan fourstate-c8 on c8-route-5's c8_eco2: port registers and clock-pin slew pass (check-clock-c8-route-5); SLVT 8.1% of 83178 cells; 15823 of 16036 registers behind 2332 clock gates; 83178 placed cells; check-scan stopped in its own parser (int() of a word whose other chain's digit was x) and passed 16 chains of 1002 and 1003 after the fix that reads only the chain's own digit; floorplan check fails utilization 48.7% against 46% within 1 point; all other floorplan items pass
scan-bad-1,report,,,,,,,,scripts/scan_shift.py judge with the fix on c8-route-5's trace with chain 8's bit inverted after cycle 1200: FAIL on chain 8 and on the flop count
c8-eco2-5,ECO,,,,,,,,second ECO round on c8-route-5's c8_eco with signoff-c8-5q's SPEF (variant c8_eco2; 12a586a): read setup -6.7 ps and hold -3.6 ps; no slew or capacitance violation; 26 cells resized; 55 hold buffers; 0 cells moved more than 10 um; 0 router violations
signoff-c8-5,sign-off,11.7,,10.1,,0,13166,83178,signoff run signoff/aludra_dcs_c8.toml -D variant=c8_eco2 -D flow=c8 -j 8 --record on c8-route-5's second ECO round: SIGNOFF PASS (29 checks); setup +11.7 ps SS; hold +28.0 SS +17.5 TT +10.1 FF; shift setup +4.74 ns; clock-pin slew 32.7 ps; IR 1.48% VDD 1.62% VSS; 92.8 mW; bench 0.4989; 72067 synthesized cells; DRC 0; LVS pass
c8-sram-5,report,,,,,,,,make c8-sram-checks on c8-route-5 (c8_eco2) with signoff-c8-5's SPEF and the SRAM check derate: setup +48.6 ps at SS (bank 0 addr_in[7]); hold +10.3 ps at FF (bank 4 wd_in[13]); the same in shift mode
ci-10,CI,,,,,,,,.ci/run on a clean clone of 12a586a with an empty HOME at 4 threads beside a sign-off run: pass in 17 min 13 s
ci-11,CI,,,,,,,,.ci/run on a clean clone of 49c55e6 with an empty HOME at 8 threads: pass in 14 min 47 s
c8-place-6a,placement,,,,,,,,trial: make c8-place and c8-check-floorplan with 20-point result buffers (2 * POINTS + POINTS / 2): utilization 47.2% at floorplan (FAIL against 46% within 1 point); every other floorplan item passes; 67924 synthesized cells; 22600 um2 with macros
depth-trials-1,simulation,,,,,,,,signoff run --only design bench and tests/peak_rate/run.sh on scratch copies of the derivative's sources with DEPTH set by hand: 8 channels 17 points workload 0.4985 peak bench 0.5000 and 0.5000; 18 points 0.4989 in 43135 cycles and 0.5000 and 0.5000 (as 32 points)
c16-bench-2,simulation,,,,,,,,the same at CHANNELS_PER_CYCLE = 16: 18 points workload 0.8123 peak bench 0.8609 and 0.8710 locked peak run 0.9019; 19 and 20 points 0.8165 0.8881 0.8878 and 0.9446 (as 32 points); heights fails at 16 channels with 19 20 and 32 points alike (gap between frames 1326 cycles at cycle 193779)
c8-place-6,placement,,,,,10420,,,make c8-place and c8-check-floorplan on b20e450 (18-point result buffers at 8 channels): utilization 46.5% at floorplan; all items pass; 64849 synthesized cells (synth_stat.txt); 14216 scan flops in 16 chains of 888 and 889; flow/floorplan.py gives 10420 um2 of cells (flip-flops at scan size)
signoff-c8-bench-3,sign-off function,,,,,,,,signoff run --only lock design bench on the derivative's copy of b20e450: 15 of 15 bench runs pass; workload 0.4989 points a cycle; first result latency 32 cycles
peak-rate-3,simulation,,,,,,,,make test-c8-peak-rate on b20e450: 0.5000 with rf_ every cycle and 0.5000 with rf_ on 30%; PASS
peak-rate-unmended-2,simulation,,,,,,,,make c8-peak-rate-unmended on b20e450: 0.4830 and 0.4825 points a cycle; the bench fails on the rate alone as required
c8-cts-6,CTS,9.8,,5.7,,,,,make signoff-derivative on b20e450 at 8 threads (flow estimate after the tree's repair): test-enable split of 355 of 365 nets by 1365 buffers (FLW-0963); 14216 registers mean 307.2 ps; port registers -20.2 to +29.9 ps of the mean (FLW-0905); 2296 hold buffers
c8-grt-6,global route,10.1,0,10.0,0,,,,same run: no overflow on any layer; 821246 um of wire; flow estimate after repair with 10 ps margins; 7 min 26 s
c8-route-6,detailed route,,,,,0,,,same run: 0 violations in 39 min 2 s at 34.8 GB; final report and GDS
c8-eco-6,ECO,,,,,0,,,same run: first ECO round on sign-off's SPEF of c8-route-6 (variant c8_eco): read setup +16.5 ps hold -0.9 ps and 2 slew misses on 1 net; 1 slew buffer and 70 hold buffers; 0 of 71 new or resized cells moved more than 10 um; ECO route 0 violations
c8-eco2-6,ECO,,,,,,,,same run: second ECO round on c8_eco's sign-off SPEF: setup +16.7 ps hold +10.0 ps no slew or capacitance miss; nothing repaired and the routed block kept unchanged (FLW-0930 FLW-0932)
views-c8-6,views,,,,,,,,same run: make views of c8_eco2 into build/views-c8_eco2; hand-off SDC mean clock arrival 255.8 ps at SS and 163.6 ps at FF; copied to views/c8 by make c8-views-update
signoff-c8-6a,sign-off,16.7,,7.0,,0,11597,,same run's recorded signoff run on c8_eco2: SIGNOFF FAIL on rebuilt alone (views/c8 held c8-route-5's views); 28 other checks pass
check-clock-c8-route-6,report,,,,,,,,same run's c8-checks (scripts/check_clock_tree.tcl after the tree): port registers +29.4 ps at SS +20.8 ps at FF +23.2 ps at TT (limit 30); skew 56.8 ps SS 43.6 ps FF 47.2 ps TT; clock-pin slew 30.6 ps at TT
c8-checks-6,report,,,,,,,72548,same run: make -k c8-checks c8-check-floorplan fourstate-c8 on c8_eco2: all pass; SLVT 7.2% of 72548 cells; 14003 of 14216 registers behind 1641 clock gates; 72548 placed cells; 16 scan chains of 888 and 889 shifted; utilization 46.5% at floorplan; four-state 3051 cycles 256 result beats
signoff-c8-6,sign-off,16.7,,7.0,,0,11597,72548,signoff run signoff/aludra_dcs_c8.toml -D variant=c8_eco2 -D flow=c8 -j 8 --record after make c8-views-update: SIGNOFF PASS (29 checks); setup +16.7 ps SS; hold +26.1 SS +15.4 TT +7.0 FF; shift setup +4.88 ns; clock-pin slew 32.8 ps; IR 1.08% VDD 1.06% VSS; 89.0 mW; bench 0.4989; 64839 synthesized cells; DRC 0; LVS pass
c8-sram-6,report,,,,,,,,make c8-sram-checks SRAM_PARASITICS=build/signoff-parasitics-c8-eco/parasitics on c8_eco2 with the SRAM check derate: setup +47.8 ps at SS (bank 2 addr_in[6]); hold +10.4 ps at FF (offset queue wd_in[19]); the same hold in shift mode
ci-12,CI,,,,,,,,.ci/run on a clean clone of e327c4b with an empty HOME at 8 threads alone: pass in 24 min 32 s; derivative floorplan check 46.5% in make test; later commits of the session change only documents and run records

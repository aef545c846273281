run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,instances,note
synth-stock,2026-12-20,dc68645,floorplan,-10.109,-8645.981,-0.008,,,275664,23453,"ABC_AREA=0, platform adder map; reg-to-reg -1.18 ns in tx realign, depth 30; see synth-settings.rst"
synth-abc-area,2026-12-20,dc68645,floorplan,-1.043,-506.011,-0.008,,,282007,38214,"ABC_AREA=1, no adder map, -noabc; only reset fan-outs fail before placement; kept"
place-1,2026-12-20,dc68645,place,-0.493,-1.018,0.043,0.0997,,384945,43730,"whole clock mux moved east; its sys_clk monitors cost 1.9 ns on ahb_hrdata; see place-clock-mux.rst"
place-2,2026-12-20,dc68645,place,-0.102,-0.148,0.049,0.0997,,385143,43749,"only the clock path of the mux moved (33 cells), code committed in bdf462c"
place-4,2026-12-20,bdf462c,place,-0.180,-0.195,0.042,0.0997,,381468,43115,"SRAM read capture registers beside dout1; read paths above 2 ns; misses only ahb_hrdata; see place-capture.rst"
ci-1,2026-12-20,bdf462c,global_place,,,,0.0996,,,,"flow-ci from empty build 8m09s plus 1m20s of checks (checks as in a2914eb); fails on sys_rst_n into u_slave_reset_sync, no input delay; early sign-off PARTIAL with 5 passed; see flow-ci.rst"
grt-trial-1,2026-12-20,0a18d31,global_route_trial,,,,7395,,381468,43115,"place-4 database, flow/route_trial.tcl as committed later, platform adjustments, no clock tree; overflow mostly across SRAMs from the filled column gap; 18m44s"
place-5,2026-12-20,3d1f07b,place,-0.416,-0.802,0.030,0.0998,,387377,43848,"full run from synthesis on the RTL of 06:00 with a soft blockage over the column gap; misses only ahb_hrdata; see place-column-gap.rst"
grt-trial-2,2026-12-20,3d1f07b,global_route_trial,,,,29,,387377,43848,"place-5 database; 12 overflowed tiles in the horizontal channels; 3m50s"
grt-trial-3,2026-12-20,3d1f07b,global_route_trial,,,,38,,387377,43848,"place-5 database with adjustments 0.45/0.35/0.1/0.1 on met1 to met4: overflow 38 (met2 28) in 10m19s against 29 in 3m50s at 0.2; 0.6/0.45/0.2/0.15 stopped after 7 min of extra iterations; see route.rst"
place-6,2026-12-20,79bf0ea,place,-4.519,-9982.619,0.025,,,408171,,"RTL 6a0afe2 from synthesis with eight scan chains stitched after global placement; misses from scan_en (flow-only paths) and the AHB address decode (-1.63 ns); see scan-chains.rst"
cts-1,2026-12-20,79bf0ea,cts,-0.510,-51.250,0.050,,,,,"same RTL, hooks as in 535ce6b but feeds by insert_buffer; 405 s of setup repair left 479 endpoints on the AHB input decode; insertion 5.7 to 7.6 ns, skew 1.1 ns; see cts-tree.rst"
place-7,2026-12-20,535ce6b,place,-0.276,-0.276,0.024,,,,,"RTL cb84469 (AHB address decode reworked) from synthesis; one miss, ahb_haddr[3] into u_ahb_regs/ahb_hrdata[9]"
cts-2,2026-12-20,f0f0839,cts,0.082,0.000,0.050,,,,,"same run; 38 s of repair, 631 hold buffers; insertion 5.5 to 7.4 ns and skew 1.22 ns against 3.5 and 0.6; see cts-tree.rst"
grt-1,2026-12-20,f0f0839,global_route,,,,22717,,,,"cts-2 database, adjustments 0.2/0.15/0.1/0.1, allow_congestion in a variant of its own: 12,402 of 12,579 congested tiles over the west RX stores, AHB logic in the channel between rows 3 and 4; stopped; see route.rst"
cts-3,2026-12-20,efc501c,cts,-1.030,-11.720,0.050,,,,,"RTL cb84469 (before the AHB wait state of 1951f5c) with the channel blockages: the AHB slave spread out of the channel and its address decode into ahb_hrdata missed by 1.03 ns on 16 endpoints"
grt-2,2026-12-20,efc501c,global_route,,,,1261,,,,"same database: after 25 extra iterations 1,261 overflow, 1,000 of it in five tiles where a clock net with its non-default rule met an SRAM clock pin (usage 200 in a tile of no capacity); the router dropped the rules one net at a time and restarted; stopped"
ci-2,2026-12-20,ebeca50,global_place,,,,,,,,"make flow-ci VARIANT=ci on 6 threads beside the main run: 13m40s to the end of the checks; ci_checks 15 items, 0 failed (sys_rst_n endpoint counted as bounded by set_max_delay); early sign-off PARTIAL with 5 passed; make ci-checks-fault fails on all three bad inputs"
cts-4,2026-12-20,ebeca50,cts,-0.240,-0.240,0.050,,,,,"RTL 1951f5c (AHB reads with one wait state) from synthesis with the channel blockages; 242 s of repair, 478 hold buffers; one miss on u_ahb_regs (sticky bits), which efa56b8 of 08:52 addresses after this run had started"
grt-3,2026-12-20,ebeca50,global_route,,,,220,,,,"cts-4 database, no non-default rules: 220 overflow (met2 129, met3 44, met4 44), all in tiles along the top edges of SRAM rows 1 and 2, which lie 0.8 um inside a 6.9 um tile; failed with GRT-0116"
place-ws,2026-12-20,efa56b8,place,0.387,0.000,0.020,,,419929,44936,"AHB read wait state and registered drop events; all paths met at placement; 46.5% utilization; see place-ws.rst"
grt-4,2026-12-20,955b3b0,global_route,,,,220,,,,"cts-4 database with allow_congestion: the stock stage's incremental routing after repair_design ran 17 minutes without output and was stopped; without the incremental repair its last incremental step still failed on the same 220 (GRT-0116)"
grt-5,2026-12-20,d9c4c85,global_route,-0.340,-1.110,-0.150,220,,,,"cts-4 database, flow/global_route.tcl: one pass with allow_congestion, 3m22s; overflow 220 on the SRAM top-edge tiles only; global-route parasitics; no repair at this stage"
route-6,2026-12-20,d9c4c85,final,,,,220,0,458577,49440,"RTL 1951f5c; detailed route 53m30s to 0 violations, 2 antenna nets left after five rounds, 2,567 diodes; insertion 5.9 to 8.2 ns and skew 1.7 to 1.9 ns extracted; see route-6.rst"
signoff-1,2026-12-20,33a6a42,signoff,-15.999,,-0.931,,0,458580,,"route-6 database: SIGNOFF FAIL; DRC, LVS, routing, grid, placement, macros, IR pass; slack (scan ports, lo_rx outputs, hold), clocks (port skew 1.10 ns, clock slew 1145 ps), electrical (scan_mode unbuffered), 2 antenna nets, rtl (newer RTL), gatesim jc2g5 open; ECO round failed at incremental global routing; see signoff-full.rst"
place-8,2026-12-20,73b4dc2,place,-0.256,-6.933,0.034,,,,,"RTL 42fafa5 from synthesis, scan ports split by tree, scan_mode free in the flow, SRAM top edges 1.27 um above a tile boundary; worst u_ahb_regs/tx_high[3] -> u_config_sync/transfer[21] (depth 30)"
cts-5,2026-12-20,73b4dc2,cts,,,,,,,,"place-8 database, own trunk with gates and taps beside the scan mux: the tree builder moved them to their sinks' centres, mux output 1.26 pF; insertion 7.4 to 9.5 ns, skew 1.9 and 2.0 ns; see cts-trunk.rst"
cts-6,2026-12-20,73b4dc2,cts,0.050,0.000,0.050,,,,,"same placement, clkbuf_16 trunk drivers beside the mux, mux2_8, trunk balance with clkbuf_2: sys 3.64 to 4.44 ns, HO 4.57 to 5.36 ns, skew 0.80 and 0.79 ns"
place-9,2026-12-20,604ea9b,place,-1.411,-24.336,0.021,,,,,"RTL 604ea9b (start level out of reset) from synthesis; worst u_ahb_regs/channel_enable[2] -> u_tx_path/gen_store[3].u_ram/macro/csb0 (depth 33), 22 endpoints"
cts-7,2026-12-20,25f4cfe,cts,0.001,0.000,0.051,,,,,"place-9 database, trunks and leaves balanced: skew 0.33 ns sys and 0.39 ns HO (met), insertion 5.35 and 6.40 ns (missed); 3,215 clkbuf_2 and 482 clkbuf_4 in the clock network; see cts-trunk.rst"
grt-6,2026-12-20,25f4cfe,global_route,-0.985,-36.133,-0.326,282,,,,"cts-7 database, one pass with allow_congestion, no repair: overflow 282 (met2 129, met4 115, met3 33), vertical edges in tiles along the top edges of SRAM rows 2 and 3, with capacity 0 or 1; setup -0.985 ns and hold -0.326 ns (198 endpoints) on global-route parasitics"
scan-1,2026-12-20,eb74e78,cts,,,,,,,,"scripts/run_scan_shift.sh on the cts-7 database (RTL 604ea9b): 8 chains of 565 to 798 flops, 2,458 shift cycles at 40 ns, 0 errors, SCAN PASS"
grt-7,2026-12-20,eb74e78,global_route,-0.356,-9.009,-0.282,318,,,,"cts-7 database: route, repair_design (179 buffers), setup repair bounded at 200 iterations (cycled at -0.45 ns on u_ahb_regs/channel_enable[2] into tx store 3), hold repair, route again: overflow 318 on the SRAM top-edge tiles, setup -0.356 ns (43 endpoints), hold -0.282 ns at the fast corner (26 endpoints)"
route-7,2026-12-20,d299a27,final,,,,318,0,484670,,"RTL 604ea9b; detailed route 1 h 51 min on 12 threads to 0 violations, five antenna rounds (756, 101, 37, 18, 8) to none; 50,777 standard cells and 3,007 diodes; clock skew extracted 0.84 ns sys and 1.13 ns HO, insertion 5.47 and 6.72 ns; scan shift 8 chains clean; see route-7.rst"
signoff-2,2026-12-20,d299a27,signoff,-1.705,,-0.709,,0,484670,,"route-7 database: SIGNOFF FAIL with 22 passed; DRC, LVS, routing, IR (0.57%), equiv, crossings, gatesim runs, antenna pass; slack, clocks, electrical open; record written to runs/signoff.csv; see signoff-2.rst"
cts-8,2026-12-20,ab3c767,cts,,,,,,,,"scratch copy of the place-9 database, padding towards the latest sink of each tree (flow/clock_short.tcl, not in the flow): sys 4.25 to 4.50 ns, HO 5.56 to 6.00 ns, skew 0.25 and 0.43 ns at the tree; setup and hold repair not run; see cts-insertion.rst"
grt-7a,2026-12-20,eb74e78,global_route,-0.307,,,,,,,"first run of the repairing global route stage: setup repair cycled between -0.31 and -0.60 ns on u_ahb_regs/channel_enable[2] into tx store 3 for 600 iterations and was stopped; the stage now bounds it at 200 iterations (grt-7)"
function-2,2026-12-20,0ceefdc,function,,,,,,,,"signoff --only lock,design,bench,coverage,mutants on RTL 604ea9b with the bench of dfe6f67: 12 runs pass, 100% lines, 99.6% branches, mutants 27 of 30 and 18 of 20"
ci-3,2026-12-20,d299a27,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 8 passed, 0 failed, about 31 minutes beside the detailed route"
ci-4,2026-12-20,e0b4a1b,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 8 passed, 0 failed, about 38 minutes beside the DRC run"
refactor-1,2026-12-20,ae66413,cts,,,,,,,,"scratch tree of place-9 after clock_tree_synthesis: both post-tree sequences (flow/clock.tcl and clock_short.tcl) before and after the delay-chain proc, identical netlist and placement signatures (147,707 and 142,845 lines)"
synth-speed,2026-12-20,3692269,place,-2.212,-2.212,0.031,,,,,"RTL 604ea9b, ABC delay script with Yosys's own ABC pass (variant speed): 24,779 cells at synthesis for 38,447, 2.551 mm2 with SRAMs; one failing endpoint (tx store 0 has_data, depth 38), next worst +1.049 ns; adopted; see synth-settings.rst"
grt-trial-edge,2026-12-20,ceb474e,global_route,,,,37,,,,"4_cts of 604ea9b with every SRAM moved down 1.27 um so its top edge lies on a 6.9 um tile boundary, one global route with 10 congestion iterations: 37 overflowed edges, none at an SRAM edge, against 159 (78 above row 2) for the same route at the 1.27 um offset"
cts-proto-1,2026-12-20,3c8996a,cts,,,,,,,,"kept 604ea9b placement with the old roots moved as the flow now places them: leaf drivers and gate clones per region, tree builder on the root nets; 4.49 to 5.39 ns sys, 4.94 to 6.51 ns HO before balance; with 120 um leaves and two balance passes skew 0.403 and 0.378 ns, insertion 5.22 and 6.70 ns (old roots at 1.84 and 2.41 ns)"
bench-random-init,2026-12-20,99bbaa0,function,,,,,,,,"RTL 604ea9b from random starts: old bench failed jc2g5/jc10g on seeds 1-8; with the power-on reset 60 of 60 pass (seeds 1,2,3,7,8); CI bench_random seed 8, kept fault tx_data_unreset fails it; see bench-random-init.rst"
bench-deselect,2026-12-20,0c2e69c,function,,,,,,,,"+test=disable judges store selects and gated clocks of disabled channel 2 (RTL_PROBES, run_bench.sh and CI only): 0 selects at 5,892 sys and 5,876 HO edges; faults store_read_selected and rx_gate2_on fail it; see bench-deselect.rst"
function-3,2026-12-20,0c2e69c,function,,,,,,,,"signoff --only design,bench,coverage,mutants on RTL 604ea9b: 12 runs pass, 100% lines, 99.6% branches, mutants 27 of 30 and 19 of 20; see bench-mutants.rst"
gatesim-3,2026-12-20,0c2e69c,function,,,,,,,,"signoff --only gatesim, route-7 netlists, bench of 0c2e69c: 24 of 24 pass"
switchover-netlist-ss,2026-12-20,4622cc2,switchover,,,,,,,,"run_switchover.sh --corner ss on route-7: 17 scenarios in 7 parts, 37 min; shortest phase 5,544 ps root low, 5,754/5,761 ps SRAM clk1/clk0, 5,870 ps flop high; 6.0 ns missed in every 10G scenario, 2.5G passes; framing in time in all; see switchover-netlist.rst"
switchover-netlist-ff,2026-12-20,4622cc2,switchover,,,,,,,,"run_switchover.sh --corner ff on route-7: 17 scenarios, 28 min; 5,888 ps root low, 5,951/5,967 ps SRAM, 5,831 ps flop high; 6.0 ns missed in every 10G scenario; framing in time in all"
switchover-netlist-faults,2026-12-20,4622cc2,switchover,,,,,,,,"--min-phase 5000, part switch_running at ss: routed netlist passes; enable flops on rising edge fail (1,288 ps at root), enable flops on sys_clk fail (1,490 ps)"
switchover-rtl-8,2026-12-20,78b5786,switchover,,,,,,,,"RTL with the NAND clock roots and the registered configuration compare: 27 scenarios pass, minimum phase 6.000 ns; X check passes; bench 12 runs pass"
handoff-1,2026-12-20,317b532,handoff,,,,,,,,"make handoff and make handoff-check on route-7: layout check 7 of 7, top check 6 of 6; timing check fails on the early clock-to-output of ahb_hreadyout in all six models (0.91 ns ss, 0.32 ns ff shorter than the model's one arc); make handoff-check-fault fails each check on its bad view; see handoff.rst"
place-10,2026-12-20,3c8996a,place,0.249,0.000,0.019,,,,,"RTL 78b5786, delay-script synthesis, SRAM top edges on tile boundaries, ABC buffers removed at the floorplan (variant r8): 44% utilization, worst u_config_sync/ho_config[62] -> tx store 0 read_pointer (depth 28), no failing endpoint"
cts-9,2026-12-20,3c8996a,cts,-0.020,-0.030,0.050,,,,,"place-10 database (variant r8), leaf drivers and gate clones per region (130 + 132 sys, 101 + 418 HO), tree builder on the root nets, two balance passes (70 sys and 817 HO clkbuf_8), shift alignment 2 clkbuf_8: skew 0.405 ns sys and 0.397 ns HO (met), insertion 4.58 to 4.99 ns sys and 5.78 to 6.17 ns HO; the root outputs at 1.70 and 2.34 ns drive the long wire to the builder's first buffer; stopped before global routing"
cts-10,2026-12-20,68f7c30,cts,-0.020,-0.030,0.050,,,,,"as cts-9 with a clkbuf_16 trunk driver at each root: the tree builder moved that buffer to the centre of its sinks (x 1,555 um HO, 1,458 um sys), so u_merge still drove 0.296 pF (0.905 ns, slew 1.25 ns); root outputs 0.89 and 1.31 ns, insertion 4.25 to 4.65 ns sys and 5.31 to 5.71 ns HO, skew 0.404 and 0.397 ns; one builder net drove 0.627 pF; stopped before global routing"
cts-11,2026-12-20,5e7c24d,cts,-0.030,-0.030,0.050,,,,,"as cts-10 with a second trunk buffer beside each root and the builder's nets over 0.25 pF split (14 nets, 28 clkbuf_16); balance 232 sys and 1,807 HO clkbuf_8: root outputs 0.33 and 0.44 ns, skew 0.403 ns sys and 0.448 ns HO (met), insertion 4.40 to 4.81 ns sys and 5.09 to 5.54 ns HO (missed); picture cts-11-clock.png; taken on to global routing"
ci-5,2026-12-20,68f7c30,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed (the random-start bench step is new), about 30 minutes beside the tree and global routing stages of variant r8"
modes-r8,2026-12-20,e9a4905,cts,0.031,0.000,0.050,,,,,"make modes on the cts-11 database, constraints read as sign-off reads them: mode2g5 setup +0.191, hold -0.011 to +0.051 ns; shift hold -0.183 to +0.050 ns; mode10g setup -0.032 to +0.031, hold +0.051 ns"
grt-8a,2026-12-20,5e7c24d,global_route,,,,11935,,,,"cts-11 database after repair with a 600 um wire limit (1,179 buffers on 895 nets, many in the channels between SRAM rows 3 and 4): first global route overflowed 11,935 edges, mostly tiles of capacity 0 over the RX SRAMs beside that channel; stopped"
grt-8b,2026-12-20,5e7c24d,global_route,,,,0,,,,"tree stage again with a 1,500 um wire limit (231 buffers on 71 nets), mode pass met in all three modes: first global route with no overflow in 2 min; the leaf balance of the stage then stopped on a name that the tree stage had used; rerun with unique names"
floorplan-r8,2026-12-20,ece545f,place,,,,,,,,"make check-floorplan on the place-10 database: 14 items pass; utilization 46.8%, die 2,916.86 x 2,083.52 um (6,077,377 um2, goal at most 6,320,000), 8 chains of 565 to 793 flops"
grt-8,2026-12-20,e032763,global_route,0.060,0.000,0.040,0,,,,"variant r8: mode pass met in all three modes, leaf balance on a global route (62 sys and 46 HO clkbuf_8), then route, design repair (269 buffers on 262 long nets at 1,500 um), setup and hold repair, route again: no overflow in any route, setup +0.06 ns and hold +0.04 ns on global-route parasitics"
eco-7a,2026-12-20,d299a27,eco,,,,,,,,"make eco on route-7 (first form, extraction, every cell locked): repair ran on wire-load models (EST-0027), hold -1.51 ns read on RESET_B removal paths, 2,116 cells added; detailed routing stopped with DRT-1010 (non-orthogonal wires of moved cells)"
eco-7b,2026-12-20,1e24321,eco,-0.544,,,,,,,"make eco on route-7 with sign-off's SPEF: before -1.705 ns setup and -0.086 ns hold (equal to sign-off's), repair_design 1,869 buffers, setup repair to -0.544 ns, 28 hold buffers; detailed placement stopped with 166 overlaps of locked resized cells"
eco-7c,2026-12-20,1b44028,eco,,,,,,,,"as eco-7b with only unchanged cells locked: detailed routing of 4,645 rerouted nets stopped after 14 minutes with DRT-1231 on an untouched flop's RESET_B beside new buffers"
eco-7d,2026-12-20,ece545f,eco,,,,,,,,"as eco-7c with the nets of cells within 3 um of a changed cell rerouted too (935 changed, 4,785 with neighbours, 9,362 nets): detailed routing passed the point of eco-7c but was at 17,548 violations after 1 h 35 min and was stopped for time"
ci-6,2026-12-21,632c175,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, about 34 minutes beside the detailed route of variant r8"
route-8a,2026-12-21,e032763,route,,,,0,,,,"variant r8 detailed routing on 11 threads: 34,341 violations after the first pass, 0 after 28 passes (about 40 minutes); antenna rounds 687, 58 and 13 nets, each followed by detailed routing; still in the antenna rounds at the end of the session"
route-8,2026-12-21,c7090eb,final,,,,0,0,,35785,"variant r8 (RTL 78b5786): detailed routing 2 h 36 min on 11 threads beside CI and ECO trials, 0 violations after each of five antenna rounds (687, 58, 13, 6 and 4 nets), 4 nets left; 35,785 standard cells, 2,001 diodes and 8 SRAMs (taps and fill not counted); see route-8.rst"
clock-r8,2026-12-21,c7090eb,final,,,,,,,,"scripts/check_clock_tree.tcl on route-8 with its SPEF at ss: insertion 4.01 to 4.50 ns sys and 4.90 to 5.57 ns HO (missed), skew 0.490 ns sys (met) and 0.671 ns HO (missed); root outputs 0.31 and 0.41 ns"
signoff-3,2026-12-21,c7090eb,signoff,-0.910,-20.25,-0.071,,,,,"signoff run -D variant=r8 --only slack,clocks,electrical,antenna on route-8: slack open (setup -0.910 ns on u_ahb_regs/channel_enable[1] into tx store 1 write pointer, 39 endpoints; lo_rx_data[53] -0.130 ns; hold -0.071 ns in shift at ff, 4 endpoints); clocks open (tree and port skew pass; 1,149 clock pins over 150 ps at tt, worst 185.6 ps); electrical open (194 slew pins at ss, worst 1.63 ns); antenna fails (4 nets at SRAM address pins on met3); the rest of sign-off not run; see route-8.rst"
scan-2,2026-12-21,481c531,final,,,,,,,,"scripts/run_scan_shift.sh on route-8: 8 chains of 565 to 793 flops, 0 errors, SCAN PASS"
switchover-netlist-r8,2026-12-21,2d39730,switchover,,,,,,,,"run_switchover.sh --netlist variant r8 --corner ss --part switch_running on route-8 (3 scenarios): root phase 5,937 ps high and 6,063 ps low (route-7: 6,456 and 5,544), SRAM clk1 5,892 ps, clk0 5,784 ps, deepest flop 5,616 ps; 6.0 ns missed in steady 10G running, no runt, framing in time; the other parts and ff not run"
handoff-2,2026-12-21,2d39730,handoff,,,,,,,,"make handoff on route-8 and make handoff-check with the SPEF of signoff-3: layout 7 of 7, both SPEF as sign-off's, each model timed beside a small top with no pin missing; the timing check fails on the early clock-to-output of ahb_hreadyout (0.751 ns at ss, 0.258 ns at ff) in all six models"
signoff-4,2026-12-21,051ceb9,signoff,-0.910,-20.25,-0.071,,0,494473,37786,"whole signoff run -D variant=r8 --record on route-8 (-j 8, 40 min, DRC 39 min): SIGNOFF FAIL, 24 passed: DRC 0, LVS, equiv (5,675 registers), gatesim 24 of 24, crossings, routing, grid, macros pass; slack, clocks, electrical open as in signoff-3; antenna fails (4 nets); IR stopped on feed points of route-7's die (see signoff-ir-r8); record written to runs/signoff.csv"
signoff-ir-r8,2026-12-21,051ceb9,signoff,,,,,,,,"signoff run -D variant=r8 --only ir with the feed points of route-8 from make power-sources: 0.563% VSS and 0.559% VDD (limit 3%), 10.1 mV at tx store 1; power 181.7 mW (signoff-4)"
eco-8a,2026-12-21,d9fb580,eco,,,,28,,,,"make eco on route-8 (repair sessions then one incremental routing session; no SRAM-pin buffers yet): 602 cells changed, 9,603 nets rerouted, first detailed route 0 violations in about 35 min; the first antenna round stopped on DRT-0352 (guides marked congested by repair_antennas); see eco-8.rst"
eco-8b,2026-12-21,d9fb580,eco,-1.915,,-0.140,0,,,,"the eco-8a repair routed in full: 0 violations and 0 antenna nets after three rounds in 2 h 20 min, session extraction setup -1.915 ns, hold -0.140 ns; stopped before writing its database as flow/eco.tcl was edited while it ran"
eco-8c,2026-12-21,07ae639,eco,,,,28,,,,"make eco on route-8 with SRAM-pin buffers and guide renewal before antenna rounds: 389 cells added (259 gate clones, 16 clkbuf_16 leaves, 4 SRAM-pin buffers, 120 repair buffers), 34 shift hold buffers; 9,602 nets rerouted, detailed route 0 violations, antenna rounds 116, 18, 2, 1, 0; one buf_6 became an excluded probec_p_8; see eco-8.rst"
signoff-5,2026-12-21,07ae639,signoff,-2.133,-53.87,-0.056,,,,,"signoff run -D variant=eco8c --only slack,clocks,electrical,antenna,placement,routing: antenna pass (0 nets), clock slew at tt 38 pins (153.8 ps), HO port skew 0.510 ns (1 register); setup -2.133 ns (63), output -5.437 ns (9), hold -0.056 ns (shift, ff); 667 slew and 38 capacitance pins at ss on new long-wire buffer nets; routing fails (1,044 met3 minimum area: patches dropped by extraction before the write; 2 shorts at the probe cell); see eco-8.rst"
clock-eco8c,2026-12-21,07ae639,eco,,,,,,,,"scripts/check_clock_tree.tcl on eco-8c: insertion 3.91 to 4.37 ns sys and 4.91 to 5.62 ns HO (missed), skew 0.463 ns sys (met) and 0.714 ns HO (missed)"
ci-7,2026-12-21,5561006,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, 33 minutes"
switchover-netlist-r8-all,2026-12-21,e84a149,switchover,,,,,,,,"scripts/run_switchover.sh --netlist r8 at ss and ff, all seven parts: no runt, framing within its limit everywhere; shortest phase ss 5,937 ps root, 5,784 ps rx SRAM, 5,616 ps flop; ff 5,991 ps root, 5,936 ps tx SRAM, 5,988 ps flop, all in steady 10G; the flop probe behind rx store 3's clock gate stops 270 to 552 ns in each reset (counted as errors); SWITCHOVER FAIL at both corners; see switchover-netlist.rst"
eco-8f,2026-12-21,e84a149,eco,,,,12,0,501442,38238,"make eco on route-8 with sign-off's SPEF and the steps clock antenna setup hold (no design repair): 269 cells added in mode10g (259 gate clones, 16 clkbuf_16 leaves, 4 SRAM-pin buffers, setup -0.910 to -0.149 ns in session), 33 shift hold buffers; 6,328 nets rerouted, 0 violations, antenna rounds 66, 8, 2, 0; 54 min on 10 threads; see eco-8.rst"
signoff-6,2026-12-21,def57c0,signoff,-0.433,-5.445,-0.044,,0,501442,38238,"whole signoff run -D variant=eco8f (no --record): SIGNOFF FAIL, 26 passed: DRC 0, LVS, antenna, routing, IR (0.57%), equiv, gatesim 24 of 24, port skew pass; slack open (setup -0.433 ns, 20 endpoints, AHB channel enables; hold -0.044 ns in shift at ff, 3 endpoints; outputs met), clocks open (38 pins over 150 ps at tt, 161.8 ps), electrical open (355 slew pins at ss, worst 1.62 ns); record fails as its setup differs from route-8's recorded -0.910 ns; see eco-8.rst"
clock-eco8f,2026-12-21,def57c0,eco,,,,,,,,"scripts/check_clock_tree.tcl on eco-8f: insertion 4.01 to 4.51 ns sys and 4.91 to 5.59 ns HO (missed), skew 0.496 ns sys (met) and 0.679 ns HO (missed)"
scan-eco8f,2026-12-21,def57c0,scan,,,,,,,,"scripts/run_scan_shift.sh --db eco8f/6_final.odb: 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors"
ci-8,2026-12-21,a87fb70,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, about 35 minutes beside ECO routing and sign-off"
switchover-netlist-eco8f,2026-12-21,0b9e022,switchover,,,,,,,,"scripts/run_switchover.sh --netlist eco8f at ss and ff, all seven parts: no runt, framing within its limit; shortest phase ss 5,936 ps root, 5,697 ps rx SRAM, 5,632 ps flop; ff 5,991 ps root, 5,930 ps tx SRAM, 5,980 ps flop, in steady 10G; SWITCHOVER FAIL at both corners (ff: one scenario passes); the flop probe behind rx store 3's clock gate again counts as interrupted in resets"
eco-8d,2026-12-21,07ae639,eco,,,,,,,,"second round on eco-8c (dontuse design setup hold): stopped in its first session, as the swap step made the equivalence classes of every library at once (type error); the call was then dropped, which made find_equiv_cells crash, and now takes the cell's own library; see eco-8.rst"
eco-8e,2026-12-21,112dc2b,eco,,,,,,,,"round from route-8 with placement estimates for repair: read before sign-off's SPEF or after it, repair_design stopped on EST-0104; read alone they put the worst setup path at +0.25 ns against -0.91 ns routed; the round keeps the SPEF and leaves design repair out; see eco-8.rst"
eco-9a,2026-12-21,fd72ded,eco,,,,49,0,,,"make eco on eco-8f with sign-off's SPEF in every session (ECO_SPEF_LATER=1) and the steps clock straighten slew hold, leaves over 0.20 ns made clkbuf_16: 5 leaves, 13 buffers moved (3,762 um of wire less), 180 repeaters and 135 drivers sized on 255 slew nets, 13 shift hold buffers; 346 cells changed, 3,635 nets rerouted, 49 overflowed edges, detailed route 0 in 19 min; stopped after antenna rounds 90, 3, 3; see eco-9.rst"
signoff-eco9p,2026-12-21,fd72ded,signoff,-0.621,,-0.057,,,,,"signoff run -D variant=eco9p --only slack,electrical,clocks on eco-9a's first detailed route: setup -0.621 ns (21), output lo_rx_data[57] -0.610 ns through a slew repeater, hold -0.057 ns in shift at ff (30), 302 slew pins (2.29 ns), 3 capacitance pins (177.4 fF), clock slew pass, HO port skew 0.534 ns; rerouted AHB nets of about 1,000 um at 300 to 540 fF; not kept"
eco-9b,2026-12-21,fd72ded,eco,,,,,,,,"antenna round on eco-9a's checkpoint: stopped at once, as the name antenna_buffer_0 was taken (new names are unique since 820688d)"
eco-9c,2026-12-21,fd72ded,eco,,,,,0,502036,,"make eco on eco-8f, SPEF in every session, steps clock straighten hold, leaves over 0.20 ns made clkbuf_16: 5 leaves, 13 buffers moved, 3 hold buffers in mode10g, 40 in shift; 61 cells changed, 548 nets rerouted, detailed route 0, antenna rounds 21, 1, 0; about 45 min on 12 threads; see eco-9.rst"
signoff-7,2026-12-21,fd72ded,signoff,-0.407,,0.045,,,502036,,"whole signoff run -D variant=eco9c -j 11 --record on eco-9c (record in runs/signoff.csv): 24 checks read as passed, clocks check with every item passed (open only by its pending row), slack open (setup -0.407 ns, 20 endpoints, u_ahb_regs/control_mode into tx store 3 write pointers; hold and outputs met), electrical open (433 slew pins at ss, worst 1.852 ns at u_ahb_regs/place22035/A; 1 capacitance pin, 142.8 fF); DRC result and verdict not read before the machine was replaced; power 184.4 mW"
clock-eco9c,2026-12-21,fd72ded,eco,,,,,,,,"scripts/check_clock_tree.tcl on eco-9c: insertion 4.49 ns sys and 5.58 to 5.61 ns HO (missed), skew 0.484 ns sys (met) and 0.670 ns HO (missed); 24 items, 9 failed"
scan-eco9c,2026-12-21,fd72ded,final,,,,,,,,"scripts/run_scan_shift.sh on eco-9c: 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors, SCAN PASS"
eco-9d,2026-12-21,d747663,eco,,,,,,,,"make eco on eco-9c with the SPEF of signoff-7, steps straighten hold: 8 runs of 19 buffers moved (the control_mode run back beside its register), no hold buffer, 26 cells changed, 292 nets rerouted, first detailed route 0; lost with the machine in its antenna round, before sign-off"
ci-9,2026-12-21,d747663,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, about 35 minutes beside the flow of variant r8 rebuilt from synthesis"
route-9,2026-12-21,d747663,final,-0.658,-14.93,-0.039,0,0,,37969,"make final VARIANT=r8 NUM_CORES=11 from an empty build/ on a new machine (RTL 78b5786): 3 h 14 min, detailed routing 2 h 33 min, first pass 34,870 violations (route-8 34,341), 0 at the end, antenna rounds 719, 84, 22, 6, 5 nets; 35,783 standard cells and 2,186 diodes; slack from signoff-r9; see route-9.rst"
signoff-r9,2026-12-21,d747663,signoff,-0.658,,-0.039,,,,,"signoff run -D variant=r8 --only parasitics,slack on route-9 (4 min, the SPEF of round 10): setup -0.658 ns (46, u_ahb_regs/channel_enable[1] into tx store 1 write pointer), lo_rx_data[53] -0.371 ns, hold -0.039 ns in shift at ff (10, event synchronizer 23)"
eco-10a,2026-12-21,d552492,eco,,,,40,0,,,"make eco on route-9 with the new defaults (clock antenna setup straighten hold, SPEF in every session, leaves over 0.20 ns): setup -0.658 to -0.032 ns in session, 31 buffers straightened (7,112 um less), 48 hold buffers; 6,820 nets rerouted, antenna rounds 68, 9, 0; 48 min on 14 threads; six nets left open (swapped pins, a moved diode), found by sign-off's parasitics check; not kept; see eco-10.rst"
signoff-eco10p,2026-12-21,d552492,signoff,-0.396,,-0.003,,,,,"signoff run --only slack,electrical,clocks on eco-10a's first detailed route: setup -0.396 ns (27, u_ahb_regs/control_mode, an sdfrbp_2 at 171 fF and 1.56 ns slew), hold -0.003 ns, 386 slew pins at ss (1.85 ns), 4 capacitance pins, 10 clock pins over 150 ps at tt (253.8 ps)"
eco-10b,2026-12-21,e30588a,eco,,,,,,,,second round on eco-10a with the isolate step: stopped in its first session once eco-10a's open nets were found
eco-10c,2026-12-21,84c19a5,eco,-0.286,-2.362,-0.003,48,0,,,"make eco on route-9 with isolate (buf_16 behind control_mode and channel_enable[1]), setup -0.729 to +0.032 ns in session, 24 buffers straightened, 48 hold buffers; first routing session stopped (14,505 nets), then make eco-route with rewired cells sending only their changed pins' nets: 6,846 nets, detailed route 0, antenna rounds 65, 10, 1, 0; 41 min on 14 threads; see eco-10.rst"
signoff-8,2026-12-21,84c19a5,signoff,-0.286,-2.362,-0.003,,0,,,"whole signoff run -D variant=eco10c -j 12 --record on eco-10c: SIGNOFF FAIL with 26 checks passed (DRC 0 in 33 min, LVS, IR 0.569%, power 184.3 mW, 38,441 placed cells); slack open (setup -0.286 ns, 15 endpoints; hold -0.003 ns, 1), electrical open (481 slew pins at ss, worst 1.72 ns; 1 capacitance pin, 119.2 fF), clocks fail (11 pins over 150 ps at tt, 266.9 ps; its pending row had been taken out); LVS, parasitics, antenna, routing, IR, equiv, gatesim 24 of 24 pass"
clock-eco10c,2026-12-21,84c19a5,eco,,,,,,,,"scripts/check_clock_tree.tcl on eco-10c with signoff-8's SPEF: insertion 4.66 ns sys and 5.57 ns HO (5.60 ns in mode2g5), missed; skew 0.572 ns sys (met) and 0.729 ns HO (missed)"
scan-eco10c,2026-12-21,84c19a5,final,,,,,,,,"scripts/run_scan_shift.sh on eco-10c: 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors, SCAN PASS"
ci-10,2026-12-21,84c19a5,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed, beside ECO routing (at nice 19)"
eco-10r,2026-12-21,4b6ee35,eco,,,,,,,,make eco-repair on route-9 with flow/eco.tcl after its buffer insertion and net tests became shared helpers: the three repair sessions logged exactly what eco-10c's did and wrote the same snapshot; the routing session was not rerun
ci-11,2026-12-21,4b6ee35,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed"
grt-eco10c-adj,2026-12-21,4fa0453,global_route,,,,,,,,"experiment on eco-10c's repaired database: the routing session's global route alone (6,846 nets) with the flow's layer adjustments and with none: guides 696,623 against 665,693 um (pin boxes 551,754 um), nets over twice their box plus 50 um 62 against 22, over three times plus 100 um 10 against 0; see eco-11.rst"
eco-11a,2026-12-21,868eaec,eco,0.013,,0.019,0,0,,,"make eco from eco-10c on signoff-8's SPEF with the drive step (89 drivers sized up, 52 behind a buf_16) and no layer adjustment in the routing session's global route: 3,176 nets rerouted, detailed route 0, antenna rounds 47, 6, 0; the 110 detoured nets listed kept their wires (list made after the wires went); 52 min on 12 threads; see eco-11.rst"
signoff-eco11a,2026-12-21,868eaec,signoff,0.013,,0.019,,,,,"signoff run -D variant=eco11a --only parasitics,slack,electrical,clocks: slack passes in every mode and corner; 117 slew pins at ss (2.47 ns, u_ahb_regs/_2399_ rerouted from 46 to 582 um), 6 at tt, 1 capacitance pin; 12 clock pins over 150 ps at tt (271.4 ps)"
eco-12a,2026-12-21,58bdd40,eco,-0.169,,0.039,6,0,,,"make eco from eco-11a with the detour list made before the wires go and the slew step (92 repeaters): 1,448 nets rerouted (129 detoured), detailed route 0, antenna rounds 44, 5, 0; 40 min on 12 threads; see eco-11.rst"
signoff-eco12a,2026-12-21,58bdd40,signoff,-0.169,,0.039,,,,,"signoff run -D variant=eco12a --only parasitics,slack,electrical,clocks: setup -0.030 ns (1) and lo_rx_data[99] -0.169 ns through two of the round's repeaters; 104 slew pins at ss on 41 nets, 39 at tt, 19 at ff; 1 capacitance pin; 6 clock pins over 150 ps at tt (186.3 ps)"
eco-13a,2026-12-21,08e7105,eco,0.033,,0.037,0,0,,,"make eco from eco-12a: nets stale only by their own cells and pins, no repeater under 1 ns of slack, long nets of neighbours kept, gates split by slew (7 clones), 73 repeaters, 23 buffers straightened; 1,159 nets rerouted (129 detoured, 315 long neighbour nets kept), detailed route 0, antenna rounds 12, 0; 31 min on 12 threads; see eco-11.rst"
signoff-eco13a,2026-12-21,08e7105,signoff,0.033,,0.037,,,,,"signoff run -D variant=eco13a --only parasitics,slack,electrical,clocks: slack passes in every mode and corner (setup +0.033 ns, hold +0.037 ns), every clock item passes; 68 slew pins at ss on 11 nets (1.64 ns), 42 at tt, 12 at ff; no capacitance pin"
scan-eco13a,2026-12-21,08e7105,final,,,,,,,,"scripts/run_scan_shift.sh on eco-13a: 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors, SCAN PASS"
xcheck-9,2026-12-21,08e7105,rtl,,,,,,,,"scripts/run_xcheck.sh on RTL 78b5786: XCHECK PASS in 26 s"
floorplan-r9,2026-12-21,08e7105,place,,,,,,,,"make check-floorplan on route-9's placement (variant r8, 3_place.odb): 14 items pass; utilization 46.8%, die 2,916.86 x 2,083.52 um, 8 chains of 565 to 793 flops"
eco-14a,2026-12-21,5b78a8a,eco,,,,,,,,"trial: make eco from eco-13a on signoff-eco13a's SPEF (drive: 4 sized up, 7 behind a buf_16; slew: 12 repeaters; 2 gate clones; 27 cells added); the routing session stopped on DRT-1231 (RESET_B of gen_event_sync[26] dst_primed[1] without an access point) on 507 nets, and again after the 91 long nets kept for neighbours were routed as well; not repeated, eco-13a kept; see eco-11.rst"
signoff-9,2026-12-21,5b78a8a,signoff,0.033,,0.037,,0,,38905,"whole signoff run -D variant=eco13a -j 12 --record on eco-13a: SIGNOFF OPEN, 28 checks passed, electrical open on its pending row (68 slew pins at ss on 11 nets, 1.64 ns; 42 at tt, 12 at ff; no capacitance pin); slack 69 of 69 (setup +0.033 ns, hold +0.037 ns), clocks 21 of 21 (clock slew 119.6 ps, port skew 0.32 ns), DRC 0 in 37 min, LVS 10 of 10, IR 0.570% (10.26 mV), power 184.7 mW, gatesim 24 of 24; record in runs/signoff.csv"
clock-eco13a,2026-12-21,5b78a8a,eco,,,,,,,,"scripts/check_clock_tree.tcl on eco-13a with signoff-9's SPEF: insertion 4.66 ns sys, 5.61 ns HO in mode10g and 5.64 ns in mode2g5 (6.76 and 6.95 ns from scan_clk in shift), missed; skew 0.482 ns sys (met) and 0.772 ns HO (missed); 9 of 24 items fail"
switchover-netlist-eco13a,2026-12-21,5b78a8a,switchover,,,,,,,,"scripts/run_switchover.sh --netlist eco13a at ss and ff, all seven parts, 26 scenarios each: no runt, framing within its limit in all 26 at both corners; shortest phase ss 5,938 ps root, 5,687 ps rx SRAM, 5,898 ps tx SRAM, 5,598 ps flop; ff 5,992, 5,932, 5,998 and 5,934 ps; 6.0 ns missed in every 10G scenario; 10 interrupted-clock errors at each corner from the flop probe's store clock gate in resets; SWITCHOVER FAIL"
handoff-3,2026-12-21,17e9a16,handoff,,,,,,,,"make handoff on eco-13a, make handoff-check with signoff-9's SPEF and make handoff-check-fault: layout 7 of 7, both SPEF as sign-off's, each model timed beside a small top with no pin missing; the timing check fails on the early clock-to-output of ahb_hreadyout (0.750 ns at ss, 0.258 ns at ff) in all six models and in shift at ss on 204 ho_tx_data and 10 scan_out arcs (0.021 ns at most); every check fails on its bad input after the fault cases read the die from the LEF"
ci-12,2026-12-22,b00a540,ci,,,,,,,,".ci/run on a clean clone with an empty HOME: 9 passed, 0 failed in 26 min 30 s (a first try ran two copies of .ci/run in one clone at once, which broke each other's builds, and was stopped)"
ci-13,2026-12-22,3e1f6e7,ci,,,,,,,,".ci/run on a clean clone with an empty HOME after the ECO helper clean-up: 9 passed, 0 failed in 25 min 25 s"
eco-14b,2026-12-22,d092bd8,eco,0.038,,0.032,,0,,,"make eco from eco-13a on signoff-9's SPEF: repeaters along the routed wire (23 on 13 nets), drive 2 sized up and 7 behind a buf_16, 2 HO trunk clones, 2 gate clones, 50 cells; shift hold -0.364 ns before, 5 buffers; the first routing session stopped on DRT-1231 at the RESET_B of gen_event_sync[26] dst_primed[1] as in eco-14a, the second with that register's 5 nets routed 763 nets to 0 violations; 41 min on 12 threads; see eco-14.rst"
signoff-eco14b,2026-12-22,d092bd8,signoff,0.038,,0.032,,,,,"signoff run -D variant=eco14b --only parasitics,slack,electrical,clocks: slack passes (setup +0.038 ns, hold +0.032 ns); 69 slew pins at ss (1.944 ns), 26 at tt, 5 at ff, 1 capacitance pin (and2_1 u_ahb_regs/_4239_ 129.5 fF); clocks fail on clock slew at tt (10 pins, 151.8 ps); eco-13a's slow nets gone but two, new ones from AHB nets the reroute made 50 to 600% longer"
eco-15a,2026-12-22,4249bc2,eco,0.042,,-0.028,0,0,,,"make eco from eco-14b on signoff-eco14b's SPEF: trunk clone by widest gap, neighbours' nets kept from 100 um, repeaters from 0.8 ns of slack; drive 1 sized up and 6 behind a buf_16, 13 repeaters along 6 wires, 1 HO trunk clone, 19 cells; 402 nets rerouted in one session, global route without overflow, detailed route 0; 25 min on 12 threads; see eco-14.rst"
signoff-eco15a,2026-12-22,4249bc2,signoff,0.042,,-0.028,,,,,"signoff run -D variant=eco15a --only parasitics,slack,electrical,clocks: every clock item passes; 2 slew pins at ss on one net (u_ahb_regs/_4882_, 0.7514 ns), none at tt or ff, no capacitance pin; hold -0.028 ns in shift at ff on 9 crossings of rx store 2's write pointer, setup +0.042 ns"
eco-16a,2026-12-22,4249bc2,eco,0.047,,0.031,5,0,,,"make eco from eco-15a on signoff-eco15a's SPEF, steps of round 15: drive 4 sized up, 2 repeaters along one wire, no clone; shift hold -0.028 ns before, 9 buffers; 324 nets rerouted in one session, global route 5 overflowed edges cleared by detailed routing, 0 violations; 22 min on 12 threads; see eco-14.rst"
signoff-eco16a,2026-12-22,4249bc2,signoff,0.047,,0.031,,,,,"signoff run -D variant=eco16a --only parasitics,slack,electrical,clocks: slack passes (setup +0.047 ns, hold +0.031 ns), every clock item passes; 3 slew pins at ss on one net (a22oi_1 u_rx_path/gen_channel[1].u_extract/_444_, 0.801 ns), none at tt or ff, no capacitance pin"
eco-17a,2026-12-22,4249bc2,eco,,,,0,0,,,"make eco from eco-16a on signoff-eco16a's SPEF, steps of round 15: drive 2 sized up (a22oi_1 _444_ of u_rx_path/gen_channel[1].u_extract to a22oi_4), no cell added, no hold buffer; 175 nets rerouted in one session, global route without overflow, detailed route 0, no antenna violation; 22 min on 12 threads; see eco-14.rst"
signoff-eco17a,2026-12-22,74d815c,signoff,,,,,,,,"whole signoff run -D variant=eco17a -j 12 --record, stopped after 7 min: the checks that had finished passed, electrical failed only on its pending row (nothing fails under odtu_slice:electrical, remove the row), every slew and capacitance item passing; run again as signoff-10 once the row was gone"
signoff-10,2026-12-22,5bdab92,signoff,0.042,,0.027,,0,,39007,"whole signoff run -D variant=eco17a -j 12 --record on eco-17a: SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and record not applicable); slack 69 of 69 (setup +0.042 ns, hold +0.027 ns in shift at ff), electrical 0 pins over (worst slew 0.649 ns at an SRAM address pin), clocks 21 of 21 (clock slew 118.9 ps at tt, port skew 0.25 ns sys and 0.23 ns HO at ss), DRC 0 in 236 rules, LVS 10 of 10, IR 0.570% (10.27 mV), power 185.0 mW, gatesim 24 of 24, mutants 27 of 30 and 19 of 20, utilization 47.1%; 41 min; record in runs/signoff.csv; see eco-14.rst"
clock-eco17a,2026-12-22,5bdab92,eco,,,,,,,,"scripts/check_clock_tree.tcl on eco-17a with signoff-10's SPEF: insertion 4.66 ns sys, 5.29 ns HO in mode10g and 5.32 ns in mode2g5 (6.76 and 6.63 ns from scan_clk in shift), missed; skew 0.480 ns sys (met) and 0.696 ns HO (missed); 9 of 24 items fail"
scan-eco17a,2026-12-22,5bdab92,final,,,,,,,,"scripts/run_scan_shift.sh on eco-17a: 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors, SCAN PASS"
handoff-4,2026-12-22,5119899,handoff,,,,,,,,"make handoff on eco-17a, make handoff-check with signoff-10's SPEF and make handoff-check-fault: layout 7 of 7, both SPEF as sign-off's, each model timed beside a small top with no pin missing, every late arc within 0.011 ns; the timing check fails on the early clock-to-output of ahb_hreadyout and ahb_hresp (0.749 ns at ss, 0.258 ns at ff) in all six models and in shift at ss on ho_tx_data and scan_out arcs by 0.021 ns at most (210 arcs in all); every check fails on its bad input; model latency on ho_clk_a 4.92 ns max and 0.64 ns min, on sys_clk 4.37 and 3.90 ns, in mode10g at ss"
switchover-netlist-eco17a,2026-12-22,5bdab92,switchover,,,,,,,,"scripts/run_switchover.sh --netlist eco17a at ss and ff, all seven parts, 26 scenarios each: no runt, framing within its limit in all 26 at both corners; shortest phase ss 5,937 ps root, 5,793 ps rx SRAM, 5,896 ps tx SRAM, 5,831 ps flop; ff 5,991, 5,965, 5,997 and 5,999 ps; 6.0 ns missed in every 10G scenario; 10 interrupted-clock errors at each corner from the flop probe's store clock gate in resets; SWITCHOVER FAIL"
release-1.0-rc1,2026-12-22,8597d6b,release,,,,,,,,"make release-record RELEASE=1.0-rc1 on build/handoff of eco-17a (handoff-4): 16 hand-off files with their SHA-256 sums, sign-off run signoff-10; a release candidate, since the own checks listed in signoff/pending miss"
ci-14,2026-12-22,5119899,ci,,,,,,,,".ci/run on a clean clone with an empty HOME after the ECO rounds 14 to 17 and eco-17a's sign-off record: 9 passed, 0 failed in about 32 min"
ci-15,2026-12-22,2db8730,ci,,,,,,,,".ci/run on a clean clone with an empty HOME after the ECO clean-up and the records of eco-17a: 9 passed, 0 failed in 27 min (a first start beside a killed earlier copy was stopped and run again in a new clone)"
ci-16,2026-12-22,39a4875,ci,,,,,,,,".ci/run on a clean clone of 39a4875 with the ECO script and Makefile clean-up of the next commit applied: 9 passed, 0 failed in 30 min"
ci-17,2026-12-22,1628dff,ci,,,,,,,,".ci/run on a clean clone with an empty HOME after the closure steps moved into the flow: 9 passed, 0 failed in about 40 min beside the flow"
flow-10,2026-12-22,53fe022,grt,-0.35,,0.04,0,,,35874,"make place and make cts on 14 threads from an empty build/, then make grt on 1628dff: mode pass on the tree 6 min, clock stage 1 min 48 s (277 gate clones, 26 leaves made clkbuf_16, 2 HO trunk clones, no overflow), global routing stage stopped twice on EST-0104 after the driver steps, which now run in a session of their own; slack is the first global route of the stage; see flow-10.rst"
flow-10-grt,2026-12-22,613c058,grt,0.000,0.00,0.010,0,,,,"the rest of make grt, session by session: driver session, global routing stage (setup +0.01, hold +0.05 ns), modes on the global route (all met, shift hold -0.007 to +0.010 ns), antenna plan (18 SRAM pins buffered, 1,189 violations on the guides, 1,713 diodes in four rounds, 1 net left), no overflow, about 35 min on 14 threads; detailed routing not started; see flow-10.rst"
flow-11,2026-12-22,16a235b,final,-0.900,,-0.142,0,0,,,"make signoff from a fresh clone and an empty build/ on 14 threads: the flow to the routed base database in 57 min, detailed routing 21 min (first pass 35,992 violations, one antenna round, 12 nets left); slack is sign-off's extraction before the first ECO round; see flow-11.rst"
flow-11-eco1,2026-12-22,16a235b,eco,0.104,,0.062,0,0,,,"first ECO round of flow-11 (203 cells added, 23 min): every slack met on sign-off's extraction; 123 pins over the slew limit at ss (signoff run --only parasitics,electrical after the run)"
signoff-11,2026-12-22,16a235b,eco,0.118,,0.066,0,0,514101,40695,"whole sign-off with --record of flow-11's second ECO round (eco2): SIGNOFF FAIL on electrical alone, 107 pins over 0.75 ns at ss, 104 of them made by the round's reroute; 27 checks pass, DRC 0, LVS, antenna, IR 0.573%; instances are sign-off's placed cells; see flow-11.rst"
clock-flow11,2026-12-22,717558d,eco,,,,,,,,"scripts/check_clock_tree.tcl on flow-11 eco2 with sign-off's SPEF at ss (make own-checks): skew 0.575 ns sys and 0.550 ns HO (met), insertion 4.63 and 5.65 ns (missed); on base 0.591 and 0.575 ns, on eco1 0.561 and 0.565 ns"
scan-flow11,2026-12-22,16a235b,eco,,,,,,,,"scan shift on flow-11 eco2 in its make signoff: 8 of 8 chains, 0 errors; X check and floorplan check (14 of 14) pass"
switchover-gated,2026-12-22,4879242,final,,,,,,,,"netlist switchover judged against each probe's clock gate on flow-11's base netlist: 0 interrupted clocks, 10 gated stops at each corner, steady 10G phases under 6.0 ns (ss 5,744 to 5,937 ps, ff 5,900 to 5,992 ps); the AND-gate fault fails on two short phases; see switchover-gated.rst"
handoff-flow11,2026-12-22,6a9e8cd,final,,,,,,,,"make handoff with early views on flow-11's base database: 4 of 604 arcs moved per scene (ahb_hreadyout, ahb_hresp), early read check and fault cases pass; the SPEF comparison was not run (no sign-off extraction under build/signoff/full)"
ci-18,2026-12-22,717558d,ci,,,,,,,,".ci/run on a clean clone with an empty HOME after the stages became keyed make targets and the own checks a target of their own: 9 passed, 0 failed"
owncheck-flow11,2026-12-22,717558d,eco,,,,,,,,"make own-checks on flow-11 eco2, the checks side by side in 21 min: netlist switchover at ss and ff with no interrupted clock and 10 gated stops each, steady 10G phases under 6.0 ns (ss 5,771 to 5,935 ps, ff 5,881 to 5,992 ps); RTL switchover 27 of 27, X check, floorplan check and scan shift pass; clock tree as clock-flow11"
drt0-flow11,2026-12-22,16a235b,route,,,,,35992,,,"the first detailed-routing pass of flow-11 run again alone on its 5_1_grt (-droute_end_iter 0, 6 threads, 7 min) for the report by place: 65% of the markers east of the array, 20% west, 13% in channels and at SRAM pins; densest tiles at the AHB registers (200 to 400 um, 1500 um); see flow-11.rst"
eco2f-flow11,2026-12-22,16a235b,eco,-0.166,,,0,0,,,"trial: flow-11 second ECO round with ECO_ROUTING=full on eco1: 435 antenna nets after the full reroute, ten antenna rounds, then 351 slew pins at ss (worst 1.58 ns at a diode), 42 at tt, 23 at ff and setup -0.166 ns (signoff run --only parasitics,slack,electrical,antenna); the incremental reroute stays"
handoff-flow11-eco2,2026-12-22,05cef12,eco,,,,,,,,"make handoff and make handoff-check on flow-11 eco2 with sign-off's extraction of it: PASS; SPEF as sign-off's, 1,911 arcs per model and early view within 0.02 ns, early views move 4 of 604 arcs by up to 0.75 ns (ss) and 0.26 ns (ff), OpenSTA read check passes in all six scenes"
ci-19,2026-12-22,5235c21,ci,,,,,,,,".ci/run on a clean clone with an empty HOME after flow-11's records, the pending slew row and the hand-off early views: 9 passed, 0 failed"
eco2d-flow11,2026-12-22,05cef12,eco,,,,,,,,"trial: flow-11 second ECO round on eco1 with lock_cells locking every CORE* master, diodes included: stopped in the first repair session on DPL-0033, a diode inside the padding of an SRAM tie cell (conb_1) that the legalization had moved aside before; not kept; see flow-11.rst"
eco2d-flow11-b,2026-12-22,e5dddf8,eco,0.118,,0.066,0,0,,,"trial: flow-11 second ECO round on eco1 with unchanged diodes locked through the legalization, those within one site of a tie cell left free (flow/repair_steps.tcl): 16 slew pins at ss against eco2's 107, slack and antenna as eco2 (signoff run --only parasitics,slack,electrical,antenna); kept"
ci-20,2026-12-22,982f1da,ci,,,,,,,,".ci/run on a clean clone with an empty HOME after the ECO rounds lock unchanged diodes: 9 passed, 0 failed"

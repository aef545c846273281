# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Routed layout](runs/flow-17.png)

The picture shows flow-17's last database, eco4 (`runs/flow-17.rst`), which passes sign-off: the SRAM array in two columns of four, the sys logic west of it and in the column gap, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner. Pictures of earlier databases stay in `runs/` (flow-16 to flow-11, eco-17a with its clock trees, eco-13a, eco-10c, route-8 and eco-8f).

## Status

flow-17 is the layout of the RTL of d6c6ef2: `make signoff` from an empty `build/` at d6c6ef2, stopped by hand in ECO round 1 and run again in the same clone at 68f9a6c, where every stage up to the routed base kept its key. Sign-off of its last database, eco4, at 6356487 (signoff-17) gives **SIGNOFF PASS**. The design is not signed off, since the project's own scripts miss two targets on it (below). The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`.

Timing figures of paths that start or end at an SRAM are estimates. The kit has one SRAM timing view, typical with flat setup and hold tables, and sign-off uses it at every corner with a 10% derate. On flow-17 eco4 (signoff-17), worst in `mode10g` and `mode2g5`:

| SRAM paths (estimates) | Setup at ss | Hold at ff |
|---|---|---|
| Write address (`addr0`) and data (`din0`) into the macro | +8.429 ns | +0.164 ns |
| Read address (`addr1`) into the macro | +7.484 ns | +0.124 ns |
| Chip selects (`csb0`, `csb1`) into the macro | +1.532 ns | +0.193 ns |
| Read data (`dout1`) into the capture registers, half a period | +4.301 ns | +6.190 ns |

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 12 runs | all pass | all pass on RTL d6c6ef2 with the bench of 68f9a6c; on the synthesized and final netlists of flow-17 eco4, 24 of 24 from four starts each | signoff-17 (6356487), function-7 (68f9a6c); CI ci-33 (ed80fcd), ci-34 (db65633) | met |
| Function from a random initial state | all pass | 12 runs from seed 8 in CI | ci-33; bench-random-init (99bbaa0) for seeds 1, 2, 3, 7 and 8 on an earlier RTL | met |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | signoff-17, function-7 | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 (90% and 95%) | signoff-17, function-7 | met, survivors answered in `runs/bench-mutants.rst`; the mux's `leg_held[1]` stuck at 0, which survived on d6c6ef2, is caught by `test=mode` since 68f9a6c |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | `+test=workload`, signoff-17 | met |
| HO clock switchover on the RTL, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 32 scenarios, the selected clock's pause swept across the stop and dead thresholds in both modes among them | switchover-rtl-11 (d6c6ef2), owncheck-flow17 | met |
| HO clock mux restart and reset, gate level, no phase cut | no phase under the steady phases, edges passed whole | 6,528 runs at ss and ff: the restarted clock's edges swept across the stop request and the dead flag in 25 and 20 ps steps, both resets after a stop high with the other clock's phase swept in 100 ps steps, and both resets from 20 ns before to 20 ns after the dead flag in 100 ps steps; no short phase, no clock held past the dead flag, the new clock taken up with whole phases; the clock gate's own window of 0.05 ns at ss is not simulated | mux-restart-2 (6299483, RTL d6c6ef2), ci-33 | met |
| HO clock switchover on the routed netlist | 6.000 ns | flow-17 eco4 at ss and ff: 26 scenarios per corner run to the end, no runt, no interrupted clock, no unknown output; every 10G scenario at ss, and all but two at ff, has steady phases under 6.0 ns (ss 5,926 ps at the root, 5,830 ps at the gated flop, 5,902 and 5,991 ps at the SRAMs; ff down to 5,960 ps); the 2.5G scenarios pass | owncheck-flow17 (6356487) | **missed** |
| Framing back after channel reset | two frames | within its limit in every scenario on the RTL (32 of 32) and on the flow-17 eco4 netlist at ss and ff (26 of 26 each) | switchover-rtl-11, owncheck-flow17 | met |
| No unknown control output after reset | none | none (22,250 checks) | owncheck-flow17, ci-33 | met |
| Placed instances | about 35,000 (ceiling 70,000) | flow-17 eco4: 41,616 cells with the 8 SRAMs, tap, fill and decap cells aside; 23,004 cells without buffers and ties by sign-off | flow-17, signoff-17 | met |
| Utilization, cells and macros over core less keep-out | 45% | 46.7% at placement | owncheck-flow17 (`make check-floorplan`) | met |
| Die outline | at most 6,320,000 um2, 1.4:1 | 6,077,377 um2, 1.4000 (2916.86 x 2083.52 um) | floorplan-r9, owncheck-flow17 | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | owncheck-flow17, handoff-flow17-eco4 | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | owncheck-flow17 | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 570 to 793 flops, the 16 leg registers of the HO clock mux left out | owncheck-flow17 | met |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 8 of 8 chains (570, 570, 570, 793, 793, 793, 793, 792 flops), 0 errors on flow-17 eco4 | owncheck-flow17 | met |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | flow-17 eco4: 4.42 ns sys, 5.22 ns HO in `mode10g` and 5.26 ns in `mode2g5`, on sign-off's extraction at ss; flow-16 eco4 4.68 and 5.86 ns; flow-14 eco2 4.47 and 5.44 ns | clock-flow17, clock-flow16, clock-flow14; `runs/cts-regions.rst`, `runs/flow-17.rst` | **missed** after five attempts |
| Skew per domain | 0.6 ns | flow-17 eco4: 0.333 ns sys, 0.350 ns HO in `mode10g` (0.351 ns HO in `mode2g5`); flow-16 eco4 0.698 and 0.571 ns | clock-flow17, clock-flow16 | met |
| Global route | no overflow | none in flow-17's global routes | flow-17 | met |
| Detailed routing | no violation | flow-17: 0 after 17.1 min (32,785 after the first pass), 0 after each ECO round; sign-off's routing and parasitics checks pass on eco4 | flow-17, signoff-17 | met |
| Antennas | no violation | flow-17 eco4: 0 | signoff-17 | met |
| Setup and hold at both corners in three modes, extracted | 0 | flow-17 eco4: met in every mode at ss, tt and ff, setup +0.396 ns, hold +0.058 ns; estimates where a path touches an SRAM (above) | signoff-17 (6356487) | met |
| Clock checks of sign-off | tree, port skew 0.5 ns, clock slew 150 ps | flow-17 eco4: every item passes (clock slew 117.6 ps) | signoff-17 | met |
| Slew and capacitance | 0.75 ns | flow-17 eco4: no pin over at ss, tt or ff, no capacitance pin | signoff-17 | met |
| Clock-domain crossings | every crossing listed and of its scheme | 15 of 15 with the list of 6356487, which names `gate_held` as a gate of the request synchronizers; 14 of 15 with the list of 68f9a6c (signoff-17a) | signoff-17 | met |
| Static IR drop | 3% per rail | flow-17 eco4: 0.588% (10.6 mV) at 194.2 mW | signoff-17 | met |
| LVS, DRC | clean | flow-17 eco4: LVS 10 of 10, DRC 0; equivalence, gate-level simulation 24 of 24 | signoff-17 (6356487) | met |
| Hand-off views and their checks | all pass | flow-17 eco4: `make handoff-check` passes: layout, both SPEF line for line as sign-off's extraction, every late arc of the six models and every arc of their early views within 0.02 ns of the routed database (1,911 arcs each), the tops, and OpenSTA reading each early view with `-min`; the early views carry the clock-to-output arcs of `ahb_hreadyout` and `ahb_hresp` in every mode, up to 1.01 ns shorter at ss and 0.33 ns at ff | handoff-flow17-eco4 (ed80fcd) | met |

flow-17 is `make signoff` on a fresh clone of d6c6ef2 with an empty `build/` and 14 threads for every stage and for sign-off. It reached the routed base database in 52 min. In the first ECO round it was stopped by hand, as the new leaf rebalance released `scan_mode` in the round's session and setup repair then worked on `scan_clk` paths. 73c01e5 mends that, and `make signoff` ran again in the same clone at 68f9a6c, where every stage up to the base and its extraction kept its key, through four ECO rounds to eco4 at setup +0.396 ns and hold +0.058 ns. Its sign-off (signoff-17a) failed one crossing item, the enable of one leg joining the other leg's `gate_held` ahead of a request synchronizer, which the crossing list did not name. 6356487 names it, and sign-off of the same eco4 at that commit (signoff-17, `runs/signoff.csv`) gives **SIGNOFF PASS** with 28 checks. The project's own scripts on it pass the scan shift, the X check, the floorplan check, skew on both trees and the RTL switchover, and miss insertion delay and the netlist switchover's 6.0 ns phase. No ECO script or patch outside `make signoff` is needed for this database. Earlier databases and their figures stay in `runs/` (flow-16 in `runs/flow-16.rst`, flow-15 in `runs/flow-15.rst`, eco-17a with the release candidate record `runs/release-1.0-rc1.rst`).

Open items stand in `signoff/pending`, one row each with its figure and reason. The main ones:

- Insertion delay misses 3.5 ns after five attempts (flow-17 eco4: 4.42 ns sys, 5.22 ns HO in `mode10g`). The fourth (`runs/cts-regions.rst`) made the sys root two NAND levels and put every clock pin one leaf below the tree with the clock gates cloned per region, which leaves about 4 ns (sys) and 5 ns (HO) in the trees themselves. The fifth (`runs/flow-17.rst`) took out the trunk's relay buffer, a stage of about 0.35 ns on every sink of both trees, and lets each ECO round take balance cells off leaves that sign-off's extraction shows later than the latest leaf without them. Both trees span the die, since each SRAM has its write port on one edge and its read port on the other, and the HO clock mux's clock gate cells add 0.33 ns ahead of the HO root.
- The netlist switchover misses the 6.0 ns phase in steady 10G running at ss and ff. The source has exactly 6.0 ns phases, and the HO clock path's rising edge takes 74 ps longer than its falling edge to the root at ss, which shortens every high phase to 5,926 ps (flow-16: 85 ps, 5,915 ps). No runt or interrupted clock appears, and the RTL simulation and the gate-level restart sweep pass.
- No release is named. flow-17 was run in two parts (stopped in ECO round 1, resumed with the earlier stages kept by their keys), and its sign-off passes at a later commit than its layout, with a crossing list that names one more gate.

The timing models hold one clock-to-output arc per pin, the late one, as OpenSTA's model writer fixes its analysis at the late path. This is a limit of the views rather than a miss: the early arcs of `ahb_hreadyout` and `ahb_hresp` come in an early view per mode and corner, which the chip reads with `read_liberty -min` (*Integration notes for the ODTU slice*, section Early timing view), and `make handoff-check` passes on them. Each view is written in a session with one corner loaded.

The stages of `make signoff` are make targets keyed by their inputs' content (`make stages`), so a stopped run resumes at the first stage not finished or whose inputs changed.

## RTL freeze

The RTL under `rtl/` was frozen at 604ea9b, and 78b5786 changed it for two reports, as the freeze allows. The clock tree check of route-7 measured 1.77 ns from `ho_clk_a` to the scan mux output and 1.33 ns for `sys_clk`, so the clock roots became two NAND levels and the HO mux's output NAND takes `scan_clk` itself. Sign-off of route-7 measured -1.70 ns on `u_ahb_regs/tx_high` into `u_config_sync/transfer`, where a 63-bit compare and the load enable of the transfer register shared one cycle, so the compare is registered. The bench, the switchover simulation and the X check passed on the new RTL before the flow ran. Later RTL changes need a reason from a report, a review or a failing test. 6dbbc9e mended two defects, each with a test that fails on the RTL before it (`runs/mux-stop-probe.rst`). The HO clock mux could cut a high phase of the selected clock to 16 ps when that clock ran again just before its leg was declared dead, and now turns a leg off without an edge only after 5 `sys_clk` cycles with no rising edge. The AHB slave lost a write whose address phase came on the first or second edge after both reset pins rose, and now keeps it until the slave leaves reset. eba2696 loads the slave's phase flag from a taken address phase instead of `hready`, as the four-state netlist simulation of flow-15 left `hreadyout` unknown after reset. 8f87ac1 and e942913 pass each leg's enable of the HO clock mux to its NAND through a clock gate cell and let the stop request register sample the edge flag, as a gate-level simulation cut a restarted clock's first high phase to 343 ps when its edge met the stop request (`runs/mux-clock-gate.rst`). flow-16 is the layout of that RTL. 1fcc1f8 and d6c6ef2 keep a leg live while its clock gate may still hold a high level and keep a dead leg's gate blocked through the reset of both domains, as the gate-level sweep found low phases down to 318 ps after a reset of both domains with a leg stopped high, and 319 ps for a reset soon after the dead flag (`runs/mux-reset-hold.rst`). flow-17 is the layout of that RTL. Coverage runs in CI with the rest of the functional sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `odtu_slice` |
| `tb/`, `model/`, `tests/` | self-checking testbench, Python reference model, vectors it generates (`tests/cases/`), and the project's own simulations |
| `constraints/` | one SDC per mode: `mode10g.sdc`, `mode2g5.sdc`, `shift.sdc` |
| `flow/` | Tcl scripts and hooks for synthesis, floorplan, power grid, scan, clock tree, routing and ECO, driven by the Makefile with ORFS as the engine |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | the design plan, the interface specification, the review table, constraints and integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off judge; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in), Verilator, Icarus Verilog and KLayout, and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`. `.ci/run` installs the Debian packages the scripts use and fails if a tool is missing.

## Commands

The test command, which CI runs through `.ci/run`:

    scripts/ci.sh

It runs `signoff run signoff/odtu_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the CI checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies) and `signoff run --early` on that database, detailed placement with the floorplan check on it, the fault cases that each of these checks must fail, the switchover and X simulations, the gate-level restart sweep of the HO clock mux with its four faults, and every bench run from a random initial state. It ends with a line `N passed, N failed` and takes about 25 minutes.

Other targets:

| Command | What it does |
|---|---|
| `scripts/run_bench.sh [TEST]` | builds the bench with Verilator and runs each test (`BENCH_RANDOM=1 BENCH_SEED=N` for a random start) |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, under `build/flow` (`VARIANT=NAME` for a variant of its own) |
| `make timing` | slow-corner timing report of the placed design in `mode10g` |
| `make check-floorplan` | utilization, keep-out, pins, SRAM rows, layers and scan chains of a placed database |
| `make modes` | each sign-off mode read as sign-off reads it: repair of `mode2g5` and `shift`, then a report of all three (run by `make grt` on the tree's database) |
| `make grt` | from the tree to the guides, each session a stage with a database of its own: the mode pass on the tree's estimates (`4_2_modes`), the clock stage's leaf and trunk steps and leaf balance on a global route (`4_3_clock`), the driver steps (`4_4_grt_drivers`), the flow's own global routing stage with its repair (`4_4_grt_repair`), the mode pass on the global route (`4_5_grt_modes`) and the antenna plan (`5_1_grt`), ahead of `make route` |
| `make eco` | an ECO round on the routed database in the variant `eco` (`flow/eco.tcl`), reading sign-off's SPEF of that database from `build/signoff/VARIANT`: repair sessions route nothing (in `mode10g`, in the order given by `ECO_FIRST_REPAIR`: weak drivers of slow nets sized up or buffered, long slow nets split by repeaters along their routed wire where setup allows, slow clock nets split by a clone of their clock buffer, clock gate clones and leaf drivers for clock slew, the leaves balanced on sign-off's SPEF, a buffer at each SRAM pin over the antenna limit, a buf_16 behind weak drivers of long nets on failing paths, setup repair, buffer runs laid straight along failing paths, and hold; hold in `shift` and `mode2g5`), then one routing session, incremental (the changed nets, their neighbours' short nets and every gross detour, with no layer adjustment) or with `ECO_ROUTING=full` every signal net, run again from the same repaired database with the cells' nets that its log names when it stops on a pin without access point (DRT-1231); `signoff run ... -D variant=eco` judges it; `ECO_FROM` and `ECO_SPEF_DIR` start a round on another round's database |
| `make signoff` | every result from a clean checkout to GDS, then `ECO_ROUNDS` (4) ECO rounds in the variants eco1 to eco4, each on sign-off's extraction of the database before it (`ECO_ROUNDN_SETTINGS` for round N: in rounds 3 and 4 repeaters down to 0.2 ns of setup slack, and in round 4 no setup repair), then `signoff run --record` on the last round's database and `make own-checks`; every stage and round is a make target keyed by the content of its inputs, so a stopped run resumes where it stopped (`NUM_CORES`, 14, for every stage and for sign-off) |
| `make stages` | each stage of `make signoff` as done, stale (an input changed) or not run |
| `make own-checks` | the project's own scripts on the last ECO round's database, side by side, logs under `build/own_checks` |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | GDS, abstract LEF, netlist, a timing model and an early view per mode and corner, SPEF per corner, SDCs and pin order for the chip top in `build/handoff`, and the checks of those views with their bad inputs |
| `make image`, `make image-clock`, `make image-route` | pictures of the placement, the clock trees over the floorplan and the routed GDS |
| `scripts/run_switchover.sh` | four-state HO clock switchover and single-reset simulation on the RTL, with the selected clock's pause swept across the stop and dead thresholds in both modes, or with `--netlist DIR --corner ss\|ff` on a routed netlist with SDF delays (shares `scripts/icarus_common.sh` with the X check) |
| `scripts/run_mux_restart.sh [--fault NAME]` | gate-level sweep of the HO clock mux, synthesized alone with SDF cell delays at ss and ff: the selected clock stops low or high and restarts with an edge swept across the stop request and the dead flag, or stops high before a reset of both domains (the other clock's phase or the reset's time swept), and every phase of its output is judged |
| `scripts/run_xcheck.sh` | four-state check that no control output is unknown after reset |
| `scripts/check_clock_tree.tcl` | insertion delay and skew per mode and tree |
| `scripts/run_scan_shift.sh` | scan shift simulation of the stitched netlist through every chain |

`build/` holds every generated result and is never committed.

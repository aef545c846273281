# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Routed layout](runs/flow-14.png)

The picture shows flow-14's last database, eco2 (commit c814928, `runs/flow-14.rst`), which passes sign-off: the SRAM array in two columns of four, the sys logic west of it and in the column gap, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner. flow-13's eco2 is in `runs/flow-13.png`, flow-12's in `runs/flow-12.png` with its clock trees in `runs/flow-12-clock.png` (a line from each clock driver to each of its loads, sys blue and HO red), flow-11's in `runs/flow-11.png` and `runs/flow-11-clock.png`, the earlier signed-off database eco-17a in `runs/eco-17a.png` and `runs/eco-17a-clock.png`, and earlier databases in `runs/eco-13a.png`, `runs/eco-10c.png`, `runs/route-8.png` and `runs/eco-8f.png`.

## Status

The current flow's last run, flow-14, gives **SIGNOFF PASS** on its last database, but it was resumed after a stop, so release 1.0, which needs one `make signoff` in one piece from an empty `build/`, is not named yet; and the design is not signed off, since the project's own scripts miss three targets on it (below). The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 12 runs | all pass | all pass on RTL 78b5786; on the synthesized and final netlists of flow-14 eco2, 24 of 24 from four starts each (flow-13 eco2, flow-12 eco2 and eco-17a alike) | signoff-14 (c814928), signoff-13, signoff-10; CI ci-23 (8426ff5) | met |
| Function from a random initial state | all pass | 12 runs from seed 8 in CI, 60 of 60 on seeds 1, 2, 3, 7 and 8 | bench-random-init, 99bbaa0; ci-21 | met |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | function-3, 0c2e69c | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 (90% and 95% in signoff-14) | function-3, 0c2e69c; signoff-14 | met, survivors answered in `runs/bench-mutants.rst` |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | `+test=workload`, function-3; signoff-14 | met |
| HO clock switchover on the RTL, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 27 scenarios | owncheck-flow14 (c814928), switchover-rtl-8 | met |
| HO clock switchover on the routed netlist | 6.000 ns | flow-14 eco2, 26 scenarios at ss and ff: no runt, no interrupted clock; every 10G scenario has steady phases under 6.0 ns, shortest at ss 5,936 ps at the root, 5,866 ps at the gated flop, 5,952 ps at the ungated flop and 5,724 ps at a receive SRAM (at ff 5,990, 5,993, 5,999 and 5,939 ps); at ss the six 2.5G scenarios with a reset also report an error, as the gated flop probe, the latest HO sink, lies in channel 3, which 2.5G mode does not use (a weakness of the check's probe choice); flow-13 eco2 alike without those errors | owncheck-flow14 (c814928, `make own-checks` in `make signoff`), owncheck-flow13, switchover-gated | **missed** |
| Framing back after channel reset | two frames | within its limit in every scenario, on the RTL and on the flow-14 eco2 netlist at ss and ff (26 of 26 each); flow-13 eco2 and eco-17a alike | switchover-rtl-8, owncheck-flow14 | met |
| No unknown control output after reset | none | none (22,250 checks) | owncheck-flow14, xcheck-9 (`scripts/run_xcheck.sh`), ci-24 | met |
| Placed instances | about 35,000 (ceiling 70,000) | flow-14 eco2: 39,797 placed cells by sign-off, diodes included, 22,811 cells without buffers and ties; 8 SRAMs; flow-13 eco2 40,103, eco-17a 39,007 | signoff-14, signoff-13 | met |
| Utilization, cells and macros over core less keep-out | 45% | 46.7% at placement (flow-14; flow-13 46.8%); 47.1% on flow-14 eco2 by sign-off (flow-13 eco2 and eco-17a 47.1%) | owncheck-flow14 (`make check-floorplan`), signoff-14 | met |
| Die outline | at most 6,320,000 um2, 1.4:1 | 6,077,377 um2, 1.4000 (2916.86 x 2083.52 um) | floorplan-r9, signoff-14 | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | owncheck-flow14, handoff-flow14-eco2, owncheck-flow13, floorplan-r8 | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | owncheck-flow14, owncheck-flow13, floorplan-r8 | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 565 to 793 flops, 14 mux leg registers left out | owncheck-flow14, owncheck-flow13, floorplan-r8 | met |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 8 of 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors on flow-14 eco2; flow-13 eco2, flow-12 eco2, eco-17a and earlier databases alike | owncheck-flow14 (c814928), owncheck-flow13, scan-eco17a | met |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | flow-14 eco2: 4.47 ns sys, 5.44 ns HO in `mode10g` and 5.47 ns in `mode2g5`, on sign-off's extraction at ss; flow-13 eco2 4.53 and 5.23 ns; eco-17a 4.66 and 5.29 ns; route-8 4.50 and 5.57 ns (route-7: 5.47 and 6.72 ns) | clock-flow14 (c814928), clock-flow13, clock-eco17a; `runs/cts-regions.rst` | **missed** after four attempts |
| Skew per domain | 0.6 ns | flow-14 eco2: 0.508 ns sys; HO 0.600 ns, over the limit in `mode10g` and `shift` and within it in `mode2g5` by the check's reading; flow-13 eco2 0.450 and 0.438 ns; eco-17a 0.48 and 0.70 ns | clock-flow14 (c814928; `runs/flow-14.rst`), clock-flow13, clock-eco17a | **missed** (HO, by less than 0.5 ps, as printed to the picosecond) |
| Global route | no overflow | none in flow-14's global routes (clock stage, driver session, global routing stage, modes, antenna plan), each with the HO trunk net's non-default rule dropped, by the router in the first two and by the flow from the global routing stage on (c814928); flow-13 and flow-12 none | flow-14 (c814928), flow-13 | met |
| Detailed routing | no violation | flow-14: 0 after 22.8 min (28,876 after the first pass), 0 after each ECO round; sign-off's routing and parasitics checks pass on eco2; flow-13 and eco-17a alike | flow-14, signoff-14 | met |
| Antennas | no violation | flow-14 eco2: 0; flow-13 eco2 and eco-17a 0 | signoff-14, signoff-13 | met |
| Setup and hold at both corners in three modes, extracted | 0 | flow-14 eco2: met in every mode at ss, tt and ff, setup +0.193 ns, hold +0.050 ns; its base before the ECO rounds +0.199 ns and +0.001 ns (flow-13's -0.488 ns and +0.004 ns), eco1 +0.218 and +0.041 ns; flow-13 eco2 +0.196 and +0.035 ns; eco-17a +0.042 and +0.027 ns | signoff-14 (c814928), signoff-13, signoff-10 | met |
| Clock checks of sign-off | tree, port skew 0.5 ns, clock slew 150 ps | flow-14 eco2: every item passes (clock slew 116.0 ps, port skew 0.32 ns); flow-13 eco2 and eco-17a alike | signoff-14, signoff-13, signoff-10 | met |
| Slew and capacitance | 0.75 ns | flow-14 eco2: no pin over at ss, tt or ff, no capacitance pin, with placement density 0.40 (base database 88 pins at ss, eco1 none); flow-13 eco2 at density 0.55: 53 pins at ss (worst 1.175 ns), 45 of them in the AHB registers; flow-12 eco2 49; eco-17a none | signoff-14 (c814928), flow-14 previews, signoff-13, signoff-12, signoff-10 | met, after three attempts at the ECO rounds and a fourth at placement (`runs/place-density.rst`) |
| Static IR drop | 3% per rail | flow-14 eco2: 0.592% (10.7 mV) at 190.0 mW; flow-13 eco2 0.572%, eco-17a 0.570% | signoff-14, signoff-13 | met |
| LVS, DRC | clean | flow-14 eco2: LVS 10 of 10, DRC 0; equivalence, gate-level simulation 24 of 24; flow-13 eco2 and eco-17a alike | signoff-14 (c814928), signoff-13, signoff-10 | met |
| Hand-off views and their checks | all pass | flow-14 eco2: `make handoff-check` passes: layout, both SPEF line for line as sign-off's extraction, every late arc of the six models and every arc of their early views within 0.02 ns of the routed database (1,911 arcs each), the tops, and OpenSTA reading each early view with `-min`; the early views carry 4 clock-to-output arcs per scene in the two operating modes (`ahb_hreadyout`, `ahb_hresp`), up to 0.68 ns at ss and 0.24 ns at ff; flow-13 eco2 alike | handoff-flow14-eco2 (c814928), handoff-flow13-eco2 | met on flow-14 eco2, which is no release database |

flow-14 is the latest `make signoff`: a fresh clone of cc9729a with an empty `build/`, 14 threads for every stage and for sign-off, and the first run at a placement density of 0.40 instead of 0.55 (`runs/place-density.rst`). It stopped in the global routing stage on a fault of the router (GRT-0183, heap underflow in 3D maze routing, in its restart after dropping the HO trunk net's non-default rule). c814928 takes that rule off before the stage's routes, and the run resumed from that stage with the earlier stages kept by their keys; from there it took 2 h 53 min to the end of sign-off. The base database met setup at sign-off's extraction (+0.199 ns, where flow-13's had -0.488 ns), detailed routing took 22.8 min, and the two ECO rounds routed 1,018 and 241 nets again (flow-13: 1,977 and 654). Sign-off of its eco2 (signoff-14, `runs/signoff.csv`) gives **SIGNOFF PASS** with 28 checks: setup +0.193 ns and hold +0.050 ns in every mode at ss, tt and ff, and no pin over the slew or capacitance limit. The project's own scripts on it (`make own-checks`, 45.7 min) pass the scan shift, the X check, the floorplan check and the RTL switchover, and miss insertion delay, HO skew (0.600 ns against 0.6 ns) and the netlist switchover's 6.0 ns phase, so `make signoff` ends with an error from them.

flow-13 (1a6ad47, 5 h 36 min in one piece, `runs/flow-13.rst`) and flow-12 (7c9f6ff) had failed sign-off on slew at ss alone, with 53 and 49 pins on nets that the second ECO round's reroute brought back 1.5 to 3.3 times longer through the crowded AHB registers. At 0.40 the AHB registers stay beside their pins at up to 33% cell area per 100 um tile instead of 43% after global placement, and the densest tile of the die falls from 5,577 to 4,255 um2.

eco-17a, the earlier database, passed sign-off (signoff-10 on 5bdab92, **SIGNOFF PASS**), but it was made by eight ECO rounds whose steps changed from round to round, and its database went with the machine that held it. Its figures stay in the table and the records as the earlier database, and its hand-off views in the release candidate record `runs/release-1.0-rc1.rst`. Rows marked route-8 or eco-8f come from databases lost earlier.

Open items stand in `signoff/pending`, one row each with its figure and reason. The main ones:

- HO skew on flow-14 eco2 is 0.600 ns against 0.6 ns, which the clock check fails in `mode10g` and `shift` (flow-13 eco2: 0.438 ns). The latest HO sink is `u_rx_path/gen_channel[3].u_pack/words[3]` (5.437 ns), the earliest the transmit store 2's `clk1` (4.837 ns); which of flow-14's changes moved them, the lower placement density or the HO trunk net routed without its non-default rule, has not been read.
- Insertion delay misses 3.5 ns after four attempts (flow-14 eco2: 4.47 ns sys, 5.44 ns HO). The fourth (`runs/cts-regions.rst`) made the roots two NAND levels at their pins and put every clock pin one leaf below the tree with the clock gates cloned per region, which leaves about 4 ns (sys) and 5 ns (HO) in the trees themselves. Both trees span the die, since each SRAM has its write port on one edge and its read port on the other.
- The netlist switchover misses the 6.0 ns phase in steady 10G running at ss and ff (flow-14 eco2: 5,936 ps at the root at ss). On flow-14 its gated flop probe, the latest HO sink, lies in a channel that 2.5G mode does not use, and the check reports an error where that gate stays closed (six 2.5G scenarios at ss); the probe choice is to be mended. The source has exactly 6.0 ns phases, and any rise-to-fall difference of the clock path shortens one of them. The check judges each probe against its clock gate, so the gate's stops in resets are not counted as errors (`runs/switchover-gated.rst`); no runt or interrupted clock appears, and the RTL simulation passes.
- The timing models hold one clock-to-output arc per pin, the late one, as OpenSTA's model writer fixes its analysis at the late path. The early arcs of `ahb_hreadyout` and `ahb_hresp` (up to 0.68 ns shorter at ss on flow-14 eco2) come in an early view per mode and corner, which the chip reads with `read_liberty -min` (`doc/integration.rst`, Early timing view). Each view is written in a session with one corner loaded.
- Release 1.0 needs one `make signoff` in one piece from an empty `build/` at the release commit with SIGNOFF PASS. flow-14 passes but was resumed; the next run from empty at c814928 or later is to be the release run. `runs/release-1.0-rc1.rst` names eco-17a's views as a release candidate only.

The stages of `make signoff` are make targets keyed by their inputs' content (`make stages`), so a stopped run resumes at the first stage not finished or whose inputs changed. flow-13 ran them all in one piece, each once; flow-14 resumed at the global routing stage, whose script had changed, and kept the eight stages before it.

## RTL freeze

The RTL under `rtl/` was frozen at 604ea9b, and 78b5786 changed it for two reports, as the freeze allows. The clock tree check of route-7 measured 1.77 ns from `ho_clk_a` to the scan mux output and 1.33 ns for `sys_clk`, so the clock roots became two NAND levels and the HO mux's output NAND takes `scan_clk` itself. Sign-off of route-7 measured -1.70 ns on `u_ahb_regs/tx_high` into `u_config_sync/transfer`, where a 63-bit compare and the load enable of the transfer register shared one cycle, so the compare is registered. The bench, the switchover simulation and the X check passed on the new RTL before the flow ran. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI with the rest of the functional sign-off.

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

It runs `signoff run signoff/odtu_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the CI checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies) and `signoff run --early` on that database, detailed placement with the floorplan check on it, the fault cases that each of these checks must fail, the switchover and X simulations, and every bench run from a random initial state. It ends with a line `N passed, N failed` and takes about 30 minutes.

Other targets:

| Command | What it does |
|---|---|
| `scripts/run_bench.sh [TEST]` | builds the bench with Verilator and runs each test (`BENCH_RANDOM=1 BENCH_SEED=N` for a random start) |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, under `build/flow` (`VARIANT=NAME` for a variant of its own) |
| `make timing` | slow-corner timing report of the placed design in `mode10g` |
| `make check-floorplan` | utilization, keep-out, pins, SRAM rows, layers and scan chains of a placed database |
| `make modes` | each sign-off mode read as sign-off reads it: repair of `mode2g5` and `shift`, then a report of all three (run by `make grt` on the tree's database) |
| `make grt` | from the tree to the guides, each session a stage with a database of its own: the mode pass on the tree's estimates (`4_2_modes`), the clock stage's leaf and trunk steps and leaf balance on a global route (`4_3_clock`), the driver steps (`4_4_grt_drivers`), the flow's own global routing stage with its repair (`4_4_grt_repair`), the mode pass on the global route (`4_5_grt_modes`) and the antenna plan (`5_1_grt`), ahead of `make route` |
| `make eco` | an ECO round on the routed database in the variant `eco` (`flow/eco.tcl`), reading sign-off's SPEF of that database from `build/signoff/VARIANT`: repair sessions route nothing (in `mode10g`, in the order given by `ECO_FIRST_REPAIR`: weak drivers of slow nets sized up or buffered, long slow nets split by repeaters along their routed wire where setup allows, slow clock nets split by a clone of their clock buffer, clock gate clones and leaf drivers for clock slew, a buffer at each SRAM pin over the antenna limit, a buf_16 behind weak drivers of long nets on failing paths, setup repair, buffer runs laid straight along failing paths, and hold; hold in `shift` and `mode2g5`), then one routing session, incremental (the changed nets, their neighbours' short nets and every gross detour, with no layer adjustment) or with `ECO_ROUTING=full` every signal net, run again from the same repaired database with the cells' nets that its log names when it stops on a pin without access point (DRT-1231); `signoff run ... -D variant=eco` judges it; `ECO_FROM` and `ECO_SPEF_DIR` start a round on another round's database |
| `make signoff` | every result from a clean checkout to GDS, then `ECO_ROUNDS` (2) ECO rounds in the variants eco1 and eco2, each on sign-off's extraction of the database before it, then `signoff run --record` on the last round's database and `make own-checks`; every stage and round is a make target keyed by the content of its inputs, so a stopped run resumes where it stopped (`NUM_CORES`, 14, for every stage and for sign-off) |
| `make stages` | each stage of `make signoff` as done, stale (an input changed) or not run |
| `make own-checks` | the project's own scripts on the last ECO round's database, side by side, logs under `build/own_checks` |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | GDS, abstract LEF, netlist, a timing model and an early view per mode and corner, SPEF per corner, SDCs and pin order for the chip top in `build/handoff`, and the checks of those views with their bad inputs |
| `make image`, `make image-clock`, `make image-route` | pictures of the placement, the clock trees over the floorplan and the routed GDS |
| `scripts/run_switchover.sh` | four-state HO clock switchover and single-reset simulation on the RTL, or with `--netlist DIR --corner ss\|ff` on a routed netlist with SDF delays (shares `scripts/icarus_common.sh` with the X check) |
| `scripts/run_xcheck.sh` | four-state check that no control output is unknown after reset |
| `scripts/check_clock_tree.tcl` | insertion delay and skew per mode and tree |
| `scripts/run_scan_shift.sh` | scan shift simulation of the stitched netlist through every chain |

`build/` holds every generated result and is never committed.

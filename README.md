# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Routed layout](runs/flow-13.png)

The picture shows flow-13's last database, eco2 (commit 1a6ad47, `runs/flow-13.rst`): the SRAM array in two columns of four, the sys logic west of it and in the column gap, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner. flow-13's stages up to the base database repeat flow-12's, so its clock trees are those drawn in `runs/flow-12-clock.png`, a line from each clock driver to each of its loads, sys blue and HO red. flow-12's eco2 is in `runs/flow-12.png`, flow-11's in `runs/flow-11.png` and `runs/flow-11-clock.png`, the earlier signed-off database eco-17a in `runs/eco-17a.png` and `runs/eco-17a-clock.png`, and earlier databases in `runs/eco-13a.png`, `runs/eco-10c.png`, `runs/route-8.png` and `runs/eco-8f.png`.

## Status

Sign-off does not pass on the current flow. The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 12 runs | all pass | all pass on RTL 78b5786; on the synthesized and final netlists of flow-13 eco2, 24 of 24 from four starts each (flow-12 eco2, flow-11 eco2 and eco-17a alike) | signoff-13 (1a6ad47), signoff-12, signoff-10; CI ci-22 (a5749ae), ci-21 (1a6ad47) | met |
| Function from a random initial state | all pass | 12 runs from seed 8 in CI, 60 of 60 on seeds 1, 2, 3, 7 and 8 | bench-random-init, 99bbaa0; ci-21 | met |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | function-3, 0c2e69c | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 | function-3, 0c2e69c; signoff-13 | met, survivors answered in `runs/bench-mutants.rst` |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | `+test=workload`, function-3; signoff-13 | met |
| HO clock switchover on the RTL, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 27 scenarios | owncheck-flow13 (1a6ad47), switchover-rtl-8 | met |
| HO clock switchover on the routed netlist | 6.000 ns | flow-13 eco2, 26 scenarios at ss and ff, each probe judged against its clock gate: no runt, no interrupted clock, no error, 10 gated stops of the gated flop probe in resets at each corner; every 10G scenario has steady phases under 6.0 ns, shortest 5,935 ps at the root, 5,718 ps at the gated flop and 5,866 ps at the ungated flop at ss (5,992, 5,949 and 5,977 ps at ff); flow-12 eco2 alike | owncheck-flow13 (1a6ad47, `make own-checks` in `make signoff`), owncheck-flow12, switchover-gated | **missed** |
| Framing back after channel reset | two frames | within its limit in every scenario, on the RTL and on the flow-13 eco2 netlist at ss and ff (26 of 26 each); flow-12 eco2 and eco-17a alike | switchover-rtl-8, owncheck-flow13 | met |
| No unknown control output after reset | none | none (22,250 checks) | owncheck-flow13, xcheck-9 (`scripts/run_xcheck.sh`), ci-21 | met |
| Placed instances | about 35,000 (ceiling 70,000) | flow-13 eco2: 40,103 placed cells by sign-off, diodes included, 22,811 cells without buffers and ties; 8 SRAMs; flow-12 eco2 40,087, eco-17a 39,007 | signoff-13, signoff-12 | met |
| Utilization, cells and macros over core less keep-out | 45% | 46.8% at placement (flow-13, as flow-12); 47.1% on flow-13 eco2 by sign-off (flow-12 eco2 and eco-17a 47.1%) | owncheck-flow13 (`make check-floorplan`), signoff-13 | met |
| Die outline | at most 6,320,000 um2, 1.4:1 | 6,077,377 um2, 1.4000 (2916.86 x 2083.52 um) | floorplan-r9, signoff-13 | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | owncheck-flow13, handoff-flow13-eco2, floorplan-r8 | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | owncheck-flow13, floorplan-r8 | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 565 to 793 flops, 14 mux leg registers left out | owncheck-flow13, floorplan-r8 | met |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 8 of 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors on flow-13 eco2; flow-12 eco2, flow-11 eco2, eco-17a and earlier databases alike | owncheck-flow13 (1a6ad47), owncheck-flow12, scan-eco17a | met |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | flow-13 eco2: 4.53 ns sys, 5.23 ns HO in `mode10g` and 5.25 ns in `mode2g5`, on sign-off's extraction at ss; flow-12 eco2 4.52 and 5.23 ns; eco-17a 4.66 and 5.29 ns; route-8 4.50 and 5.57 ns (route-7: 5.47 and 6.72 ns) | clock-flow13 (1a6ad47), clock-flow12, clock-eco17a; `runs/cts-regions.rst` | **missed** after four attempts |
| Skew per domain | 0.6 ns | flow-13 eco2: 0.450 ns sys, 0.438 ns HO; flow-12 eco2 0.453 and 0.444 ns; eco-17a 0.48 and 0.70 ns | clock-flow13 (1a6ad47; `runs/flow-13.rst`), clock-flow12, clock-eco17a | met |
| Global route | no overflow | none in flow-13's global routes (clock stage, driver session, global routing stage, modes, antenna plan); flow-12 and flow-11 alike | flow-13 (1a6ad47), flow-12 | met |
| Detailed routing | no violation | flow-13: 0 after 39.6 min, 0 after each ECO round, sign-off's routing and parasitics checks pass on eco2; flow-12 and eco-17a alike | flow-13, signoff-13 | met |
| Antennas | no violation | flow-13 eco2: 0; flow-12 eco2 and eco-17a 0 | signoff-13, signoff-12 | met |
| Setup and hold at both corners in three modes, extracted | 0 | flow-13 eco2: met in every mode at ss, tt and ff, setup +0.196 ns, hold +0.035 ns; its base before the ECO rounds -0.488 ns and +0.004 ns (as flow-12's), eco1 -0.180 ns; flow-12 eco2 +0.192 and +0.029 ns; eco-17a +0.042 and +0.027 ns | signoff-13 (1a6ad47), signoff-12, signoff-10 | met |
| Clock checks of sign-off | tree, port skew 0.5 ns, clock slew 150 ps | flow-13 eco2: every item passes (clock slew 114.4 ps, port skew 0.28 ns); flow-12 eco2 and eco-17a alike | signoff-13, signoff-12, signoff-10 | met |
| Slew and capacitance | 0.75 ns | flow-13 eco2: 53 pins over at ss (worst 1.175 ns), none at tt, no capacitance pin, on nets that the second ECO round's reroute brought back 1.5 to 3.3 times their earlier length through the crowded AHB registers; flow-12 eco2: 49 pins at ss, 4 at tt, one output at 76.17 fF against 65.01 fF; trial eco2K: 18 pins at ss; eco-17a: none | signoff-13 (1a6ad47), signoff-12, eco2K-flow12, signoff-10 | **missed** after three attempts at the ECO rounds; a fourth, at placement (density 0.40 from cc9729a, `runs/place-density.rst`), awaits its run from empty, so the row is out of `signoff/pending` |
| Static IR drop | 3% per rail | flow-13 eco2: 0.572% (10.3 mV) at 185.5 mW; flow-12 eco2 0.572%, eco-17a 0.570% | signoff-13, signoff-12 | met |
| LVS, DRC | clean | flow-13 eco2: LVS 10 of 10, DRC 0; equivalence 6 of 6 items, gate-level simulation 24 of 24; flow-12 eco2 and eco-17a alike | signoff-13 (1a6ad47), signoff-12, signoff-10 | met |
| Hand-off views and their checks | all pass | flow-13 eco2: `make handoff-check` passes: layout, both SPEF line for line as sign-off's extraction, every late arc of the six models and every arc of their early views within 0.02 ns of the routed database (1,911 arcs each), the tops, and OpenSTA reading each early view with `-min` takes its arc for hold and the late one for setup; the early views carry 4 clock-to-output arcs per scene (`ahb_hreadyout`, `ahb_hresp`), up to 0.75 ns at ss and 0.26 ns at ff; flow-12 eco2 alike; eco-17a: all but the early arcs | handoff-flow13-eco2 (1a6ad47), handoff-flow12-eco2, handoff-4 | met on flow-13 eco2, which is no release database |

flow-13 is the latest `make signoff` in one piece: a fresh clone of 1a6ad47 with an empty `build/`, 14 threads for every stage and for sign-off, 5 h 36 min from synthesis through two ECO rounds, the whole sign-off with `--record` (signoff-13, `runs/signoff.csv`) and the project's own scripts (`runs/flow-13.rst`), on a machine on which every stage took 1.5 to 2 times flow-12's time. Its stages up to the base database gave flow-12's results. Sign-off of its last database, eco2, gives **SIGNOFF FAIL** on one check, electrical: 53 pins over the 0.75 ns slew limit at ss, all on nets that the second ECO round's routing session routed again, 45 of them in the AHB registers. Setup and hold are met in every mode at ss, tt and ff (+0.196 and +0.035 ns), and the clock checks, DRC (0), LVS, antenna, routing, parasitics, IR drop, equivalence, gate-level simulation and mutants pass, 27 checks in all. No release is named from it.

flow-13 tried, in each ECO routing session, two reroute passes of the session's nets that came back round a detour or longer than 1.25 times their wire before the round. Routed again alone against the wires in place, they came back nearly as long (round 2: 169 nets, then 157), and the passes cost about half an hour a round, so they are off by default since (`ECO_REROUTE_PASSES`). flow-12 (7c9f6ff, 2 h 24 min on a faster machine, `runs/flow-12.rst`) had failed the same check with 49 pins at ss, 4 at tt and one capacitance pin, and flow-11 (16a235b) with 107.

eco-17a, the earlier database, passed sign-off (signoff-10 on 5bdab92, **SIGNOFF PASS**), but it was made by eight ECO rounds whose steps changed from round to round, and its database went with the machine that held it. Its figures stay in the table and the records as the earlier database, and its hand-off views in the release candidate record `runs/release-1.0-rc1.rst`. Rows marked route-8 or eco-8f come from databases lost earlier.

Open items stand in `signoff/pending`, one row each with its figure and reason. The main ones:

- Slew at ss on flow-13 eco2, missed after three attempts at the ECO rounds: cells and diodes locked in place (flow-12: 49 pins), every neighbour's wire kept (trial eco2K: 18 pins), and reroute passes (flow-13: 53 pins). The slow nets come back from the last round's reroute 1.5 to 3.3 times their earlier length for the same pin boxes (`u_ahb_regs/net21832`: 276 um on eco1, 629 um on eco2), since in the crowded AHB registers the router's only room lies round the wires kept. The fourth attempt is ahead of placement, at the AHB registers' density: global placement at a target density of 0.40 instead of 0.55 keeps them beside their pins at up to 33% cell area per 100 um tile instead of 43%, and the densest tile of the die falls from 5,577 to 4,255 um2 (trial gpl-40, `runs/place-density.rst`); `PLACE_DENSITY` is 0.40 from cc9729a, whose run from empty is to judge it.
- Insertion delay misses 3.5 ns after four attempts (flow-13 eco2: 4.53 ns sys, 5.23 ns HO). The fourth (`runs/cts-regions.rst`) made the roots two NAND levels at their pins and put every clock pin one leaf below the tree with the clock gates cloned per region, which leaves about 4 ns (sys) and 5 ns (HO) in the trees themselves. Both trees span the die, since each SRAM has its write port on one edge and its read port on the other.
- The netlist switchover misses the 6.0 ns phase in steady 10G running at ss and ff (flow-13 eco2: 5,935 ps at the root at ss). The source has exactly 6.0 ns phases, and any rise-to-fall difference of the clock path shortens one of them. The check judges each probe against its clock gate, so the gate's stops in resets are not counted as errors (`runs/switchover-gated.rst`); no runt or interrupted clock appears, and the RTL simulation passes.
- The timing models hold one clock-to-output arc per pin, the late one, as OpenSTA's model writer fixes its analysis at the late path. The early arcs of `ahb_hreadyout` and `ahb_hresp` (up to 0.75 ns shorter at ss) come in an early view per mode and corner, which the chip reads with `read_liberty -min` (`doc/integration.rst`, Early timing view). Each view is written in a session with one corner loaded.
- Release 1.0 needs one `make signoff` from an empty `build/` at the release commit with SIGNOFF PASS. `runs/release-1.0-rc1.rst` names eco-17a's views as a release candidate only.

The stages of `make signoff` are make targets keyed by their inputs' content (`make stages`), so a stopped run resumes at the first stage not finished or whose inputs changed. flow-13 ran them all in one piece, each once.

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

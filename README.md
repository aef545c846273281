# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Routed layout](runs/eco-17a.png)

The picture shows the routed design of eco-17a, eight ECO rounds on route-9 (variant r8, RTL 78b5786, rebuilt from an empty `build/` on a new machine; `runs/route-9.rst`, `runs/eco-10.rst`, `runs/eco-11.rst`, `runs/eco-14.rst`): the SRAM array in two columns of four, the sys logic west of it and in the column gap, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner. The clock trees of eco-17a are drawn over its floorplan in `runs/eco-17a-clock.png` (a line from each clock driver to each of its loads, sys blue and HO red, with the trunk clones of rounds 14 and 15), and those of variant r8 at its tree stage in `runs/cts-11-clock.png`. Earlier pictures (`runs/eco-13a.png`, `runs/eco-10c.png`; `runs/route-8.png` and `runs/eco-8f.png`, whose databases were lost with the machine that held them) show earlier databases.

## Status

Sign-off passes. The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`. The signed-off database is eco-17a: eight ECO rounds (`make eco`, its steps as they stood in each round) on route-9, the flow of variant r8 rebuilt from synthesis after the machine holding route-8, eco-8f and eco-9c was replaced. A whole `signoff run -D variant=eco17a --record` (signoff-10 on commit 5bdab92, `runs/eco-14.rst`, record in `runs/signoff.csv`) gives **SIGNOFF PASS** with 29 checks passed in `mode10g`, `mode2g5` and `shift` at ss, tt and ff: setup and hold are met everywhere, no pin is over the slew or capacitance limit, every clock item passes, and DRC (0 violations), LVS, antenna, routing, parasitics, IR, equivalence, gate-level simulation and mutants are among the checks passed; frozen, rebuilt, levels, faults and record have nothing to judge. Targets that the project's own checks measure beside sign-off stay open where the table says missed: insertion delay, the HO skew, the 6.0 ns phase on the routed netlist and the hand-off models' early arcs, each with its row in `signoff/pending`, and `make signoff` has not run in one piece. Rows marked route-8 or eco-8f come from those lost databases and were not measured again. The machine that held eco-17a was replaced in turn, and `build/` with it: the figures of eco-17a stand in the records, and its database must be rebuilt by the flow (`runs/flow-10.rst`).

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 12 runs | all pass | all pass on RTL 78b5786; on the synthesized and final netlists of eco-17a, 24 of 24 from four starts each (eco-13a, eco-10c, route-8 and eco-8f alike) | signoff-10 (5bdab92), signoff-9; CI ci-15 (2db8730), ci-16 (39a4875 with the clean-up after it) | met |
| Function from a random initial state | all pass | 12 runs from seed 8 in CI, 60 of 60 on seeds 1, 2, 3, 7 and 8 | bench-random-init, 99bbaa0; ci-6 | met |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | function-3, 0c2e69c | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 | function-3, 0c2e69c; signoff-10 | met, survivors answered in `runs/bench-mutants.rst` |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | `+test=workload`, function-3 | met |
| HO clock switchover on the RTL, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 27 scenarios | switchover-rtl-8, 78b5786 | met |
| HO clock switchover on the routed netlist | 6.000 ns | eco-17a, 26 scenarios in all seven parts at ss and ff: shortest phase 5,937 ps at the root, 5,793 ps at an rx SRAM pin, 5,896 ps at a tx SRAM pin and 5,831 ps at the deepest flop at ss (5,991, 5,965, 5,997 and 5,999 ps at ff), each in steady 10G running; no runt; the deepest flop's clock gate stops it during resets, counted as an error (10 at each corner); eco-13a, eco-8f and route-8 alike | switchover-netlist-eco17a (5bdab92), switchover-netlist-eco13a | **missed** |
| Framing back after channel reset | two frames | within its limit in every scenario, on the RTL and on the eco-17a netlist at ss and ff (26 of 26 each) | switchover-rtl-8, switchover-netlist-eco17a | met |
| No unknown control output after reset | none | none | xcheck-9 (`scripts/run_xcheck.sh`), ci-8 | met |
| Placed instances | about 35,000 (ceiling 70,000) | eco-17a: 39,007 placed cells with diodes; route-9: 35,783 standard cells and 2,186 diodes; 8 SRAMs; taps and fill not counted | signoff-10, route-9 | met |
| Utilization, cells and macros over core less keep-out | 45% | 46.8% at placement (route-9's placement, floorplan-r9); 47.1% on eco-17a by sign-off | floorplan-r9 (`make check-floorplan`), signoff-10 | met |
| Die outline | at most 6,320,000 um2, 1.4:1 | 6,077,377 um2, 1.4000 (2916.86 x 2083.52 um) | floorplan-r9, signoff-10 | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | floorplan-r8 | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | floorplan-r8 | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 565 to 793 flops, 14 mux leg registers left out | floorplan-r8 | met |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 8 of 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors on eco-17a; eco-13a, eco-10c, route-8, eco-8f and eco-9c alike | scan-eco17a (5bdab92), scan-eco13a | met |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | eco-17a: 4.66 ns sys, 5.29 ns HO in `mode10g` and 5.32 ns in `mode2g5`; eco-13a 4.66 and 5.61 ns; route-8 4.50 and 5.57 ns (route-7: 5.47 and 6.72 ns) | clock-eco17a (5bdab92), clock-eco13a, clock-r8; `runs/cts-regions.rst` | **missed** after four attempts |
| Skew per domain | 0.6 ns | eco-17a: 0.48 ns sys, 0.70 ns HO; eco-13a 0.48 and 0.77 ns; route-8 0.49 and 0.67 ns (0.39 and 0.42 ns at global route) | clock-eco17a, clock-eco13a, clock-r8, grt-8 | **missed** (HO) |
| Global route | no overflow | none in the flow's global routing of route-9 and route-8; the ECO rounds' global routes of the nets they route again: none in eco-11a, eco-13a, eco-15a and eco-17a; 6 edges in eco-12a, 18 in eco-14b and 5 in eco-16a, which detailed routing cleared | route-9 (d747663), grt-8, eco-11a to eco-17a | met |
| Detailed routing | no violation | eco-17a: 0, sign-off's routing and parasitics checks pass | signoff-10 | met |
| Antennas | no violation | eco-17a: 0, with a buffer beside each SRAM address pin over the rule (route-9 left 5 nets after the flow's five rounds) | signoff-10, route-9 | met |
| Setup and hold at both corners in three modes, extracted | 0 | eco-17a: met in every mode at ss, tt and ff, setup +0.042 ns, hold +0.027 ns (`shift` at ff), outputs met (+0.203 ns); eco-13a +0.033 and +0.037 ns; eco-10c -0.286 ns (15 endpoints); route-9 before the rounds -0.658 ns (46) | signoff-10 (5bdab92), signoff-9, signoff-8, signoff-r9 | met |
| Clock checks of sign-off | tree, port skew 0.5 ns, clock slew 150 ps | eco-17a: every item passes (clock slew 118.9 ps at tt, port skew at ss 0.25 ns sys and 0.23 ns HO, 0.34 ns under `scan_clk`); eco-14b had 10 pins over 150 ps, eco-10c 11 | signoff-10, signoff-eco14b, signoff-8 | met |
| Slew and capacitance | 0.75 ns | eco-17a: no pin over at ss, tt or ff, worst 0.649 ns at an SRAM address pin at ss, no capacitance pin; pins over at ss: eco-10c 481, eco-11a 117, eco-12a 104, eco-13a 68, eco-14b 69, eco-15a 2, eco-16a 3 | signoff-10, signoff-9, signoff-eco11a to signoff-eco16a | met |
| Static IR drop | 3% per rail | eco-17a: 0.570% (10.27 mV) at 185.0 mW; eco-13a: 0.570% at 184.7 mW | signoff-10, signoff-9 | met |
| LVS, DRC | clean | eco-17a: LVS 10 of 10, DRC 0 violations (236 rules); equivalence and gate-level simulation 24 of 24 pass | signoff-10 (5bdab92) | met |
| Hand-off views and their checks | all pass | eco-17a: layout 7 of 7, both SPEF as sign-off's, every model timed beside a small top with no pin missing, every late arc within 0.011 ns, every check fails on its bad input; the timing check fails on the early clock-to-output of `ahb_hreadyout` and `ahb_hresp` in all six models (0.749 ns at ss, 0.258 ns at ff) and, in `shift` at ss, on `ho_tx_data` and `scan_out` arcs by 0.021 ns at most against a tolerance of 0.02 ns | handoff-4 (5119899) | **missed** (early arcs) |

The slew limit was the last sign-off item to close. Each ECO round had added slew pins (194 on route-8, 481 on eco-10c), as its global route took the flow's layer adjustments off the capacity that the kept wires left; rounds 11 to 13 route without them and buffer weak drivers (68 pins on eco-13a). Rounds 14 to 17 (`runs/eco-14.rst`) place repeaters along the routed wire instead of the straight line, which had put them in the full channel between the rx stores, clone the buffer of the HO trunk net that no step had touched, keep neighbours' nets from 100 um, and route again from the same database when a pin loses its access point (DRT-1231, which had stopped eco-14a): 69, 2, 3 and 0 pins.

Open items stand in `signoff/pending`, one row each with its figure and reason. The main ones:

- Insertion delay misses 3.5 ns after four attempts. The fourth (`runs/cts-regions.rst`) made the roots two NAND levels at their pins (0.31 and 0.41 ns routed), put every clock pin one leaf below the tree with the clock gates cloned per region, and leaves about 4 ns (sys) and 5 ns (HO) in the tree itself. Both trees span the die, since each SRAM has its write port on one edge and its read port on the other. The trunk clones of rounds 14 and 15 took the HO tree's latest sinks from 5.61 to 5.29 ns. The HO skew (0.70 ns on eco-17a) misses its 0.6 ns too; sign-off's clock checks (tree, port skew, clock slew) pass.
- The netlist switchover misses the 6.0 ns phase in steady 10G running at ss and ff in all seven parts (eco-17a: 5,937 ps at the root at ss): the source has exactly 6.0 ns phases, and any rise-to-fall difference of the clock path shortens one of them. No runt appears, and framing comes back in time in all 26 scenarios. The limit leaves no room for a real clock path.
- The early clock-to-output of `ahb_hreadyout` and `ahb_hresp` in the timing models is up to 0.75 ns shorter than the model's single arc (eco-17a, as on eco-13a and route-8), so the chip's hold check on those pins is optimistic; `write_timing_model` writes no early arcs.
- `make signoff` has not run in one piece from a clean checkout. eco-17a took eight ECO rounds whose steps changed from round to round, over eight hours in all. Those steps now run in the flow's stages before detailed routing (clock leaves and trunk clones in the clock stage on a global route, weak drivers at global routing, the modes repaired again on the global route, an antenna plan before detailed routing), and `make signoff` runs at most two ECO rounds (`runs/flow-10.rst`). This flow has not yet given a routed database, so its run time and its sign-off result are not known; eco-17a stays the signed-off database.
- Release: `runs/release-1.0-rc1.rst` (`make release-record`) names the hand-off views of eco-17a with their SHA-256 sums, the commit and the sign-off run (signoff-10). It is a release candidate, not release 1.0: the netlist switchover, the models' early arcs, insertion delay and the HO skew are missed, and `make signoff` has not run in one piece.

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
| `make grt` | from the tree to the guides, each session with a database of its own: the mode pass on the tree's estimates (`4_2_modes`), the clock stage's leaf and trunk steps and leaf balance on a global route (`4_3_clock`), the flow's own global routing stage with its driver steps and repair (`4_4_grt_repair`), the mode pass on the global route (`4_5_grt_modes`) and the antenna plan (`5_1_grt`), ahead of `make route` |
| `make eco` | an ECO round on the routed database in the variant `eco` (`flow/eco.tcl`), reading sign-off's SPEF of that database from `build/signoff/VARIANT`: repair sessions route nothing (in `mode10g`, in the order given by `ECO_FIRST_REPAIR`: weak drivers of slow nets sized up or buffered, long slow nets split by repeaters along their routed wire where setup allows, slow clock nets split by a clone of their clock buffer, clock gate clones and leaf drivers for clock slew, a buffer at each SRAM pin over the antenna limit, a buf_16 behind weak drivers of long nets on failing paths, setup repair, buffer runs laid straight along failing paths, and hold; hold in `shift` and `mode2g5`), then one routing session, incremental (the changed nets, their neighbours' short nets and every gross detour, with no layer adjustment) or with `ECO_ROUTING=full` every signal net, run again from the same repaired database with the cells' nets that its log names when it stops on a pin without access point (DRT-1231); `signoff run ... -D variant=eco` judges it; `ECO_FROM` and `ECO_SPEF_DIR` start a round on another round's database |
| `make signoff` | every result from a clean checkout to GDS, then `ECO_ROUNDS` (2) ECO rounds in the variants eco1 and eco2, each on sign-off's extraction of the database before it, then `signoff run --record` on the last round's database and the project's own scripts |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | GDS, abstract LEF, netlist, a timing model per mode and corner, SPEF per corner, SDCs and pin order for the chip top in `build/handoff`, and the checks of those views with their bad inputs |
| `make image`, `make image-clock`, `make image-route` | pictures of the placement, the clock trees over the floorplan and the routed GDS |
| `scripts/run_switchover.sh` | four-state HO clock switchover and single-reset simulation on the RTL, or with `--netlist DIR --corner ss\|ff` on a routed netlist with SDF delays (shares `scripts/icarus_common.sh` with the X check) |
| `scripts/run_xcheck.sh` | four-state check that no control output is unknown after reset |
| `scripts/check_clock_tree.tcl` | insertion delay and skew per mode and tree |
| `scripts/run_scan_shift.sh` | scan shift simulation of the stitched netlist through every chain |

`build/` holds every generated result and is never committed.

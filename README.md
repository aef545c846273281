# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Routed layout](runs/flow-15.png)

The picture shows flow-15's last database, eco4 (commit c9cb1a4, `runs/flow-15.rst`), which passes sign-off: the SRAM array in two columns of four, the sys logic west of it and in the column gap, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner. flow-14's eco2 is in `runs/flow-14.png`, flow-13's in `runs/flow-13.png`, flow-12's in `runs/flow-12.png` with its clock trees in `runs/flow-12-clock.png` (a line from each clock driver to each of its loads, sys blue and HO red), flow-11's in `runs/flow-11.png` and `runs/flow-11-clock.png`, the earlier signed-off database eco-17a in `runs/eco-17a.png` and `runs/eco-17a-clock.png`, and earlier databases in `runs/eco-13a.png`, `runs/eco-10c.png`, `runs/route-8.png` and `runs/eco-8f.png`.

## Status

flow-15, the layout of the RTL of 6dbbc9e, gives **SIGNOFF PASS** on its last database, eco4. The design is not signed off, since the project's own scripts miss two targets on it (below), and no release is named from it, as its ECO rounds were added while it ran. Its netlist switchover simulation also found `hreadyout` unknown after reset in four-state simulation with `hready` fed back from it. eba2696 mends that in the RTL, and eba2696 has not been laid out. The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`.

Timing figures of paths that start or end at an SRAM are estimates. The kit has one SRAM timing view, typical with flat setup and hold tables, and sign-off uses it at every corner with a 10% derate. On flow-15 eco4 (signoff-15), worst in `mode10g` and `mode2g5`:

| SRAM paths (estimates) | Setup at ss | Hold at ff |
|---|---|---|
| Write address (`addr0`) and data (`din0`) into the macro | +8.614 ns | +0.094 ns |
| Read address (`addr1`) into the macro | +7.574 ns | +0.122 ns |
| Chip selects (`csb0`, `csb1`) into the macro | +0.140 ns | +0.170 ns |
| Read data (`dout1`) into the capture registers, half a period | +4.461 ns | +6.177 ns |

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 12 runs | all pass | all pass on RTL eba2696 and 6dbbc9e with the bench of 2ca4dcd; on the synthesized and final netlists of flow-15 eco4, 24 of 24 from four starts each | signoff-15 (c9cb1a4), function-4; CI ci-26 (2ca4dcd), ci-27 (eba2696), ci-28 (8743936), ci-29 (c945f36) | met |
| Function from a random initial state | all pass | 12 runs from seed 8 in CI | ci-26, ci-27; bench-random-init (99bbaa0) for seeds 1, 2, 3, 7 and 8 on the earlier RTL | met |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | signoff-15 | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 (90% and 95%) | signoff-15, function-4 | met, survivors answered in `runs/bench-mutants.rst` |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | `+test=workload`, signoff-15 | met |
| HO clock switchover on the RTL, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 32 scenarios, the selected clock's pause swept across the stop and dead thresholds in both modes among them | switchover-rtl-9 (0665ef1), owncheck-flow15 (c9cb1a4) | met |
| HO clock switchover on the routed netlist | 6.000 ns | flow-15 eco4 at ss and ff: in all seven parts at each corner the bench stopped at its limit of 100 errors in the first scenario, 99 of them `hreadyout` or `hresp` unknown after reset with `hready` fed back from `hreadyout` (mended in the RTL by eba2696, not laid out), the rest steady 10G phases under 6.0 ns (ss 5,931 ps at the root, 5,723 ps at the ungated flop, 5,785 ps at a receive SRAM; ff 5,989, 5,929 and 5,954 ps); no runt and no interrupted clock before the stop; flow-14 eco2: 26 scenarios, no runt, steady phases from 5,724 ps at ss | owncheck-flow15 (c9cb1a4), owncheck-flow14 | **missed** |
| Framing back after channel reset | two frames | within its limit in every scenario on the RTL (32 of 32); on the flow-14 eco2 netlist at ss and ff, 26 of 26; the flow-15 eco4 netlist runs stopped before it was judged | switchover-rtl-9, owncheck-flow15, owncheck-flow14 | met on the RTL and flow-14's netlist |
| No unknown control output after reset | none | none (22,250 checks) | owncheck-flow15, ci-26 | met |
| Placed instances | about 35,000 (ceiling 70,000) | flow-15 eco4: 40,026 cells with the 8 SRAMs, tap, fill and decap cells aside; 22,875 cells without buffers and ties by sign-off; flow-14 eco2 39,797 | flow-15, signoff-15 | met |
| Utilization, cells and macros over core less keep-out | 45% | 46.7% at placement (flow-15 and flow-14) | owncheck-flow15 (`make check-floorplan`) | met |
| Die outline | at most 6,320,000 um2, 1.4:1 | 6,077,377 um2, 1.4000 (2916.86 x 2083.52 um) | floorplan-r9, signoff-15 | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | owncheck-flow15, handoff-flow15-eco4 | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | owncheck-flow15 | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 568 to 793 flops, the 16 leg registers of the HO clock mux left out | owncheck-flow15 | met |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 8 of 8 chains (569, 569, 568, 793, 793, 793, 793, 792 flops), 0 errors on flow-15 eco4 | owncheck-flow15 (c9cb1a4), owncheck-flow14 | met |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | flow-15 eco4: 4.60 ns sys, 5.44 ns HO in `mode10g` and 5.48 ns in `mode2g5`, on sign-off's extraction at ss; flow-14 eco2 4.47 and 5.44 ns; eco-17a 4.66 and 5.29 ns; route-8 4.50 and 5.57 ns (route-7: 5.47 and 6.72 ns) | clock-flow15 (c9cb1a4), clock-flow14, clock-eco17a; `runs/cts-regions.rst` | **missed** after four attempts |
| Skew per domain | 0.6 ns | flow-15 eco4: 0.528 ns sys, 0.517 ns HO; flow-14 eco2 0.508 and 0.600 ns (HO over the limit in `mode10g` and `shift`); flow-13 eco2 0.450 and 0.438 ns | clock-flow15 (c9cb1a4), clock-flow14 | met |
| Global route | no overflow | none in flow-15's global routes, with no non-default rule dropped | flow-15 | met |
| Detailed routing | no violation | flow-15: 0 after 24.0 min (34,393 after the first pass), 0 after each ECO round; sign-off's routing and parasitics checks pass on eco4 | flow-15, signoff-15 | met |
| Antennas | no violation | flow-15 eco4: 0 | signoff-15 | met |
| Setup and hold at both corners in three modes, extracted | 0 | flow-15 eco4: met in every mode at ss, tt and ff, setup +0.093 ns (`ahb_hwdata[2]` into `u_ahb_regs/tx_low[2]`), hold +0.052 ns; estimates where a path touches an SRAM (above); flow-14 eco2 +0.193 and +0.050 ns | signoff-15 (c9cb1a4), signoff-14 | met |
| Clock checks of sign-off | tree, port skew 0.5 ns, clock slew 150 ps | flow-15 eco4: every item passes (clock slew 114.6 ps, port skew 0.25 ns) | signoff-15 | met |
| Slew and capacitance | 0.75 ns | flow-15 eco4: no pin over at ss, tt or ff, no capacitance pin; eco2 had 6 pins at ss (worst 1.59 ns) and eco3 17 (worst 0.80 ns), mended by the third and fourth rounds | signoff-15, flow-15 | met |
| Static IR drop | 3% per rail | flow-15 eco4: 0.563% (10.1 mV) at 184.7 mW; flow-14 eco2 0.592% | signoff-15, signoff-14 | met |
| LVS, DRC | clean | flow-15 eco4: LVS 10 of 10, DRC 0; equivalence, gate-level simulation 24 of 24 | signoff-15 (c9cb1a4) | met |
| Hand-off views and their checks | all pass | flow-15 eco4: `make handoff-check` passes: layout, both SPEF line for line as sign-off's extraction, every late arc of the six models and every arc of their early views within 0.02 ns of the routed database (1,911 arcs each), the tops, and OpenSTA reading each early view with `-min`; the early views carry the clock-to-output arcs of `ahb_hreadyout` and `ahb_hresp` in every mode, up to 1.12 ns shorter at ss and 0.36 ns at ff, and in `mode2g5` at ss 270 arcs on 135 pins, `ho_tx_data` among them | handoff-flow15-eco4 (c9cb1a4), handoff-flow14-eco2 | met on flow-15 eco4, which is no release database |

flow-15 is `make signoff` on a fresh clone of a0117ee with an empty `build/` and 14 threads for every stage and for sign-off, the first layout of the RTL of 6dbbc9e. It reached the routed base database in 55 min. Round 1's setup repair cloned a gate on the AHB write-data path 1.9 mm from its driver, and the reroute left that net at 1.59 ns of slew at ss, which round 2 passed over for its setup slack. Rounds 3 and 4 were added to the Makefile while the run went on (3e5b86d, c9cb1a4), with the earlier stages kept by their keys: from round 3 on, slow nets with 0.2 ns of setup slack get repeaters, and round 4 repairs no setup, as OpenROAD's setup repair stopped on signal 11 on that path. The keyed round 3 repeated a trial round byte for byte. Sign-off of eco4 (signoff-15, `runs/signoff.csv`) gives **SIGNOFF PASS** with 28 checks. The project's own scripts on it pass the scan shift, the X check, the floorplan check, the clock skew and the RTL switchover, and miss insertion delay and the netlist switchover's 6.0 ns phase.

The rounds after two fix the last violations of this database, but they are not yet the flow's settled steps. A run from an empty `build/` at c9cb1a4 would repeat flow-15 stage by stage at 14 threads, which the keys and the byte-equal third round support, but has not been run in one piece.

flow-14 (c814928, resumed once) passed sign-off on the RTL before 6dbbc9e, and its figures stay in the table and `runs/flow-14.rst`. eco-17a, the earlier database, passed sign-off (signoff-10 on 5bdab92) and its hand-off views stand in the release candidate record `runs/release-1.0-rc1.rst`. Rows marked route-8 or eco-8f come from databases lost earlier.

Open items stand in `signoff/pending`, one row each with its figure and reason. The main ones:

- Insertion delay misses 3.5 ns after four attempts (flow-15 eco4: 4.60 ns sys, 5.44 ns HO). The fourth (`runs/cts-regions.rst`) made the roots two NAND levels at their pins and put every clock pin one leaf below the tree with the clock gates cloned per region, which leaves about 4 ns (sys) and 5 ns (HO) in the trees themselves. Both trees span the die, since each SRAM has its write port on one edge and its read port on the other.
- The netlist switchover misses the 6.0 ns phase in steady 10G running at ss and ff. The source has exactly 6.0 ns phases, and any rise-to-fall difference of the clock path shortens one of them. The check judges each probe against its clock gate, so the gate's stops in resets are not counted as errors (`runs/switchover-gated.rst`); no runt or interrupted clock appears, and the RTL simulation passes. Its gated flop probe, the latest HO sink, can lie in a channel that 2.5G mode does not use, and then the check reports an error where that gate stays closed; the probe choice is to be mended.
- The timing models hold one clock-to-output arc per pin, the late one, as OpenSTA's model writer fixes its analysis at the late path. The early arcs of `ahb_hreadyout` and `ahb_hresp` come in an early view per mode and corner, which the chip reads with `read_liberty -min` (`doc/integration.rst`, Early timing view). Each view is written in a session with one corner loaded.
- Release 1.0 needs one `make signoff` in one piece from an empty `build/` at the release commit with SIGNOFF PASS.

The stages of `make signoff` are make targets keyed by their inputs' content (`make stages`), so a stopped run resumes at the first stage not finished or whose inputs changed. flow-15 kept its stages through the second ECO round by their keys when the third and fourth rounds were added.

## RTL freeze

The RTL under `rtl/` was frozen at 604ea9b, and 78b5786 changed it for two reports, as the freeze allows. The clock tree check of route-7 measured 1.77 ns from `ho_clk_a` to the scan mux output and 1.33 ns for `sys_clk`, so the clock roots became two NAND levels and the HO mux's output NAND takes `scan_clk` itself. Sign-off of route-7 measured -1.70 ns on `u_ahb_regs/tx_high` into `u_config_sync/transfer`, where a 63-bit compare and the load enable of the transfer register shared one cycle, so the compare is registered. The bench, the switchover simulation and the X check passed on the new RTL before the flow ran. Later RTL changes need a reason from a report, a review or a failing test. 6dbbc9e mended two defects, each with a test that fails on the RTL before it (`runs/mux-stop-probe.rst`). The HO clock mux could cut a high phase of the selected clock to 16 ps when that clock ran again just before its leg was declared dead, and now turns a leg off without an edge only after 5 `sys_clk` cycles with no rising edge. The AHB slave lost a write whose address phase came on the first or second edge after both reset pins rose, and now keeps it until the slave leaves reset. eba2696 loads the slave's phase flag from a taken address phase instead of `hready`, as the four-state netlist simulation of flow-15 left `hreadyout` unknown after reset. Coverage runs in CI with the rest of the functional sign-off.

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

It runs `signoff run signoff/odtu_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the CI checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies) and `signoff run --early` on that database, detailed placement with the floorplan check on it, the fault cases that each of these checks must fail, the switchover and X simulations, the gate-level restart sweep of the HO clock mux with its two faults, and every bench run from a random initial state. It ends with a line `N passed, N failed` and takes about 30 minutes.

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
| `make signoff` | every result from a clean checkout to GDS, then `ECO_ROUNDS` (4) ECO rounds in the variants eco1 to eco4, each on sign-off's extraction of the database before it (`ECO_ROUNDN_SETTINGS` for round N: in rounds 3 and 4 repeaters down to 0.2 ns of setup slack, and in round 4 no setup repair), then `signoff run --record` on the last round's database and `make own-checks`; every stage and round is a make target keyed by the content of its inputs, so a stopped run resumes where it stopped (`NUM_CORES`, 14, for every stage and for sign-off) |
| `make stages` | each stage of `make signoff` as done, stale (an input changed) or not run |
| `make own-checks` | the project's own scripts on the last ECO round's database, side by side, logs under `build/own_checks` |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | GDS, abstract LEF, netlist, a timing model and an early view per mode and corner, SPEF per corner, SDCs and pin order for the chip top in `build/handoff`, and the checks of those views with their bad inputs |
| `make image`, `make image-clock`, `make image-route` | pictures of the placement, the clock trees over the floorplan and the routed GDS |
| `scripts/run_switchover.sh` | four-state HO clock switchover and single-reset simulation on the RTL, with the selected clock's pause swept across the stop and dead thresholds in both modes, or with `--netlist DIR --corner ss\|ff` on a routed netlist with SDF delays (shares `scripts/icarus_common.sh` with the X check) |
| `scripts/run_mux_restart.sh [--fault NAME]` | gate-level sweep of the HO clock mux, synthesized alone with SDF cell delays at ss and ff: the selected clock stops low or high and restarts with an edge swept across the stop request and the dead flag, and every phase of its output is judged |
| `scripts/run_xcheck.sh` | four-state check that no control output is unknown after reset |
| `scripts/check_clock_tree.tcl` | insertion delay and skew per mode and tree |
| `scripts/run_scan_shift.sh` | scan shift simulation of the stitched netlist through every chain |

`build/` holds every generated result and is never committed.

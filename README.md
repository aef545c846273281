# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Routed layout](runs/eco-10c.png)

The picture shows the routed design of eco-10c, the ECO round on route-9 (variant r8, RTL 78b5786, rebuilt from an empty `build/` on a new machine; `runs/route-9.rst`): the SRAM array in two columns of four, the sys logic west of it and in the column gap, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner. The clock trees of variant r8 are drawn over its floorplan in `runs/cts-11-clock.png`. Earlier pictures (`runs/route-8.png`, `runs/eco-8f.png`) show databases that were lost with the machine that held them.

## Status

The block is **not signed off**. The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`. The best database is eco-10c: one ECO round (`make eco` with its default steps) on route-9, the flow of variant r8 rebuilt from synthesis after the machine holding route-8, eco-8f and eco-9c was replaced. A whole `signoff run -D variant=eco10c --record` (signoff-8, `runs/eco-10.rst`, record in `runs/signoff.csv`) gives SIGNOFF FAIL: slack and electrical stay open on their pending rows, and the clocks check fails on 11 clock pins over 150 ps at tt, whose pending row had been taken out after eco-9c passed it; 26 checks pass, DRC (0 violations), LVS, antenna, routing, parasitics, IR, equivalence and gate-level simulation among them, and frozen, rebuilt, levels, faults and record have nothing to judge. Rows marked route-8 or eco-8f come from those lost databases and were not measured again on eco-10c.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 12 runs | all pass | all pass on RTL 78b5786; on the synthesized and final netlists of eco-10c, 24 of 24 from four starts each (route-8 and eco-8f alike) | signoff-8 (84c19a5), signoff-4, signoff-6; CI ci-10 (84c19a5) | met |
| Function from a random initial state | all pass | 12 runs from seed 8 in CI, 60 of 60 on seeds 1, 2, 3, 7 and 8 | bench-random-init, 99bbaa0; ci-6 | met |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | function-3, 0c2e69c | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 19 of 20 | function-3, 0c2e69c | met, survivors answered in `runs/bench-mutants.rst` |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | `+test=workload`, function-3 | met |
| HO clock switchover on the RTL, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 27 scenarios | switchover-rtl-8, 78b5786 | met |
| HO clock switchover on the routed netlist | 6.000 ns | eco-8f, all seven parts: shortest phase 5,936 ps at the root, 5,697 ps at an SRAM pin and 5,632 ps at the deepest flop at ss (5,991, 5,930 and 5,980 ps at ff), each in steady 10G running; route-8 alike (5,937 and 5,616 ps at ss); no runt; the deepest flop's clock gate stops it during resets, counted as an error | switchover-netlist-eco8f, switchover-netlist-r8-all | **missed** |
| Framing back after channel reset | two frames | within its limit in every scenario, RTL and route-8 netlist at ss and ff | switchover-rtl-8, switchover-netlist-r8-all | met |
| No unknown control output after reset | none | none | `scripts/run_xcheck.sh`, ci-8 | met |
| Placed instances | about 35,000 (ceiling 70,000) | eco-10c: 38,441 placed cells with diodes; route-9: 35,783 standard cells and 2,186 diodes; 8 SRAMs; taps and fill not counted | signoff-8, route-9 | met |
| Utilization, cells and macros over core less keep-out | 45% | 46.8% | floorplan-r8 (`make check-floorplan`), ece545f | met |
| Die outline | at most 6,320,000 um2, 1.4:1 | 6,077,377 um2, 1.4000 (2916.86 x 2083.52 um) | floorplan-r8 | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | floorplan-r8 | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | floorplan-r8 | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 565 to 793 flops, 14 mux leg registers left out | floorplan-r8 | met |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 8 of 8 chains (566, 566, 565, 793, 793, 793, 793, 792 flops), 0 errors on eco-10c; route-8, eco-8f and eco-9c alike | scan-eco10c (84c19a5), scan-2, scan-eco9c | met |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | eco-10c: 4.66 ns sys, 5.57 ns HO in `mode10g` and 5.60 ns in `mode2g5`; eco-9c 4.49 and 5.61 ns; route-8 4.50 and 5.57 ns (route-7: 5.47 and 6.72 ns) | clock-eco10c (84c19a5), clock-eco9c, clock-r8; `runs/cts-regions.rst` | **missed** after four attempts |
| Skew per domain | 0.6 ns | eco-10c: 0.57 ns sys, 0.73 ns HO; eco-9c 0.48 and 0.67 ns; route-8 0.49 and 0.67 ns (0.39 and 0.42 ns at global route) | clock-eco10c, clock-eco9c, clock-r8, grt-8 | **missed** (HO) |
| Global route | no overflow | none in the flow's global routing of route-9 and route-8; the ECO round's incremental global route takes the kept wires as capacity and leaves 48 edges over, which detailed routing clears | route-9 (d747663), grt-8 | met |
| Detailed routing | no violation | eco-10c: 0, sign-off's routing and parasitics checks pass (eco-10a left six nets open, see `runs/eco-10.rst`) | signoff-8 | met |
| Antennas | no violation | eco-10c: 0, with a buffer beside each SRAM address pin over the rule (route-9 left 5 nets after the flow's five rounds) | signoff-8, route-9 | met |
| Setup and hold at both corners in three modes, extracted | 0 | eco-10c: setup -0.286 ns (15 endpoints, `u_ahb_regs/control_mode` into tx store 3's write pointers, in `mode10g` and `mode2g5`), outputs met, hold -0.003 ns in `shift` at ff (1 endpoint); route-9 before the round: -0.658 ns (46), `lo_rx_data[53]` -0.371 ns, hold -0.039 ns; eco-9c (lost): -0.407 ns, hold met | signoff-8 (84c19a5), signoff-r9, signoff-7 | **missed** |
| Clock checks of sign-off | tree, port skew 0.5 ns, clock slew 150 ps | eco-10c: tree and port skew pass, 11 of 5,675 clock pins over 150 ps at tt (266.9 ps, behind clocks the round made); eco-9c, a second round, passed every item | signoff-8, signoff-7 | **missed** (slew) |
| Slew and capacitance | 0.75 ns | eco-10c: 481 pins over at ss (worst 1.72 ns, tx channel 1 `fill[12]`), 22 at tt, 1 capacitance pin (119.2 fF against 115.4 fF); route-8 194 pins; eco-9c 433 | signoff-8, signoff-4, signoff-7 | **missed** |
| Static IR drop | 3% per rail | eco-10c: 0.569% (10.25 mV) at 184.3 mW; route-8: 0.56% at 181.7 mW | signoff-8, signoff-ir-r8 | met |
| LVS, DRC | clean | eco-10c: LVS 10 of 10, DRC 0 violations; equivalence and gate-level simulation 24 of 24 pass | signoff-8 (84c19a5) | met |
| Hand-off views and their checks | all pass | route-8 (lost): layout 7 of 7, SPEF as sign-off's, every model timed beside a small top; the timing check fails on the early clock-to-output of `ahb_hreadyout` (0.75 ns at ss); not made on eco-10c | handoff-2 | **missed** (one arc) |

Open items stand in `signoff/pending`, one row each with its figure and reason. The main ones:

- Insertion delay misses 3.5 ns after four attempts. The fourth (`runs/cts-regions.rst`) made the roots two NAND levels at their pins (0.31 and 0.41 ns routed), put every clock pin one leaf below the tree with the clock gates cloned per region, and leaves about 4 ns (sys) and 5 ns (HO) in the tree itself. Both trees span the die, since each SRAM has its write port on one edge and its read port on the other.
- One ECO round from the routed database (`runs/eco-10.rst`, eco-10c) takes setup from -0.66 to -0.29 ns, the output miss and the antennas to none and hold to -0.003 ns. What is left of setup is one path from `u_ahb_regs/control_mode` across the die and back through two chains of long-wire buffers; the slew pins grow with each round (194 on route-8, 481 on eco-10c), on long AHB and justification nets whose incremental reroute goes round the wires kept, and a repeater step that tried them (eco-9a) made them worse. The clock pins over 150 ps at tt sit behind the clocks the round itself makes, which its leaf step cannot measure; a second round on eco-8f (eco-9c) passed them. The database of that round, and route-8's, were lost with the machine that held them.
- The netlist switchover of route-8 and eco-8f misses the 6.0 ns phase in steady 10G running at ss and ff in all seven parts: the source has exactly 6.0 ns phases, and any rise-to-fall difference of the clock path shortens one of them. No runt appears, and framing comes back in time. The limit leaves no room for a real clock path. It was not run on eco-10c.
- The early clock-to-output of `ahb_hreadyout` in the timing models is up to 0.75 ns shorter than the model's single arc on route-8 (0.91 ns on route-7), so the chip's hold check on that pin is optimistic.
- `make signoff` has not run in one piece from a clean checkout. On the new machine, every stage that it runs up to sign-off ran from an empty `build/`, one command at a time: `make final` in 3 h 14 min, sign-off's extraction in 4 min, the ECO round in about 50 min and the whole sign-off in about 45 min; the netlist switchover, the X check and the floorplan check that the target runs after sign-off were not run on eco-10c. No release record is written, as no database is signed off.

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
| `make grt` | the mode pass, then the flow's own global routing stage (route, leaf balance, repair, route again), ahead of `make route` |
| `make eco` | an ECO round on the routed database in the variant `eco` (`flow/eco.tcl`), reading sign-off's SPEF of that database from `build/signoff/VARIANT`: repair sessions route nothing (in `mode10g`, in the order given by `ECO_FIRST_REPAIR`, the clock gate clones and leaf drivers for clock slew, a buffer at each SRAM pin over the antenna limit, a buf_16 behind weak drivers of long nets on failing paths, setup repair, buffer runs laid straight along failing paths, and hold; hold in `shift` and `mode2g5`), then one routing session, incremental or with `ECO_ROUTE=full` every signal net; `signoff run ... -D variant=eco` judges it |
| `make signoff` | every result from a clean checkout to GDS, sign-off's extraction of the routed database, the ECO round, then `signoff run --record` on the ECO's database and the project's own scripts |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | GDS, abstract LEF, netlist, a timing model per mode and corner, SPEF per corner, SDCs and pin order for the chip top in `build/handoff`, and the checks of those views with their bad inputs |
| `make image`, `make image-clock`, `make image-route` | pictures of the placement, the clock trees over the floorplan and the routed GDS |
| `scripts/run_switchover.sh` | four-state HO clock switchover and single-reset simulation on the RTL, or with `--netlist DIR --corner ss\|ff` on a routed netlist with SDF delays (shares `scripts/icarus_common.sh` with the X check) |
| `scripts/run_xcheck.sh` | four-state check that no control output is unknown after reset |
| `scripts/check_clock_tree.tcl` | insertion delay and skew per mode and tree |
| `scripts/run_scan_shift.sh` | scan shift simulation of the stitched netlist through every chain |

`build/` holds every generated result and is never committed.

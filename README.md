# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Routed layout](runs/route-7.png)

The picture shows the routed design of run route-7 (RTL 604ea9b): the SRAM array in two columns of four, the sys logic west of it, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner.

## Status

The block is **not signed off**. The RTL is frozen at 604ea9b (see below). The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`, and the whole sign-off run of the routed database is `runs/signoff-2.rst`.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 12 runs | all pass | all pass on RTL and on the synthesized and final netlists | `signoff run` (route-7 database), d299a27 | met |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | same run | met |
| Mutants | 85% of all, 70% of control | 27 of 30, 18 of 20 | same run | met, 5 survivors listed below |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | same run, `+test=workload` | met |
| HO clock switchover, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 27 scenarios | `scripts/run_switchover.sh`, d25cace and the CI run of d299a27 | met |
| Framing back after channel reset | two frames | within two frames plus the sampling allowance in every scenario | same runs | met |
| No unknown control output after reset | none | none in 22,250 checks | `scripts/run_xcheck.sh`, d25cace | met |
| Placed instances | about 35,000 (ceiling 70,000) | 50,777 standard cells and 8 SRAMs at the end, 3,007 diodes, taps and fill not counted | route-7, 604ea9b | 45% over the estimate, under the ceiling |
| Utilization, cells and macros over core less keep-out | 45% | 46.5% | `make check-floorplan` on the place-9 database, 604ea9b | met |
| Die aspect | 1.4:1 | 1.4001 (2924.68 x 2088.96 um) | same | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | same | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | same | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 565 to 798 flops, 14 mux leg registers left out | same | met |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 8 of 8 chains, 0 errors | `scripts/run_scan_shift.sh` on the route-7 database | met |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | 5.47 ns sys, 6.72 ns HO | `scripts/check_clock_tree.tcl` on route-7, extracted | **missed** after three attempts |
| Skew per domain | 0.6 ns | 0.84 ns sys, 1.13 ns HO (0.33 and 0.39 ns at the tree) | same | **missed** |
| Global route | no overflow | 318 overflowed edges above the top edges of SRAM rows 2 and 3, settled by detailed routing | route-7 | **missed** at global route |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna nets after five repair rounds | route-7 and `signoff run` | met |
| Setup and hold at three corners in three modes, extracted | 0 | setup -1.70 ns (AHB `tx_high` into the configuration handshake), output -0.18 ns; hold -0.11 ns in the functional modes, -0.71 ns in shift | `signoff run`, signoff-2 | **missed** |
| Clock checks of sign-off | tree, port skew 0.5 ns, clock slew 150 ps | leg registers of the HO clock mux without a tree, port skew 0.59 ns, 2,156 clock pins over 150 ps at tt | same run | **missed** |
| Slew and capacitance | 0.75 ns | 858 pins over at ss, worst 2.50 ns on long AHB wires | same run | **missed** |
| Static IR drop | 3% per rail | 0.57% at 187 mW | same run | met |
| LVS | clean | clean | same run | met |
| DRC | clean | clean (the SRAMs are the kit's black boxes, density not checked by the run) | same run | met |

Open items stand in `signoff/pending`, one row each with its reason. The main ones:

- Insertion delay misses 3.5 ns after three attempts. The stock tree builder gave 7.5 to 8.4 ns. Our own trunk, in which each scan clock mux drives its clock gates and taps through clkbuf_16 trunk drivers and delay cells balance the trunks and the leaves, gives 5.4 and 6.4 ns at the tree (run cts-7, `runs/cts-trunk.rst`). Padding to the latest sink instead of the midpoint gives 4.5 and 6.0 ns at the tree (`runs/cts-insertion.rst`, not routed). The HO path has about 1.8 ns of fixed cells ahead of the scan mux output, and the channel gates drive registers across the whole die width, which leaves a floor of about 3.5 ns for HO.
- The skew that met at the tree grew to 0.84 and 1.13 ns with the routed wires, the clock slew at tt breaks the 150 ps limit on 2,156 pins (mostly behind the clkbuf_4 split buffers of mixed nets), and the HO clock mux leg registers were left without a tree once the tree builder ran on named nets only. The balance needs to run on routed parasitics, with far fewer split buffers.
- Timing: the AHB configuration paths into the handshake register miss by 1.70 ns after routing (-0.36 ns at global route), and the hold misses in shift are the 1 ns offset between the two trees on the crossings into synchronizers. No ECO round ran on this database; `make eco` now accepts the global-route overflow but has not been run.
- Global routing overflows along the top edges of SRAM rows 2 and 3, which carry the read-port pins; detailed routing settles it. The next trial is a top edge exactly on a routing-tile boundary for those rows.
- Five mutants survive (within the bars): the receive channel 2 clock-gate enable stuck on and the transmit channel 0 gate hold bit (power only, the bench may not look inside the design), a constant in the transmit realigner that cannot change a result (equivalent), store 1's read enable without reset (reached by `+test=enable`, with no visible effect found), and the receive frame error register without reset, whose only visible case the specification now leaves open.
- RTL simulation with random initial state (Verilator `+verilator+rand+reset+2`) still shows early `ho_tx_data`, `lo_rx_valid` and sticky bits in jc2g5 and jc10g; the gate-level runs, which apply reset at power-on, pass. Not yet explained.

## RTL freeze

The RTL under `rtl/` is frozen at 604ea9b. Later RTL changes need a reason from a report, a review or a failing test. Coverage runs in CI with the rest of the functional sign-off.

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
| `make eco` | an ECO round on the routed database in the variant `eco`: design, setup and hold repair in `mode10g`, hold in `shift` and `mode2g5`, each with incremental routing; `signoff run ... -D variant=eco` judges it |
| `make signoff` | every result from a clean checkout to GDS, the ECO round, then `signoff run --record` on the ECO's database and the project's own scripts |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | GDS, abstract LEF, netlist, a timing model per mode and corner, SPEF per corner, SDCs and pin order for the chip top in `build/handoff`, and the checks of those views with their bad inputs |
| `make image`, `make image-clock`, `make image-route` | pictures of the placement, the clock trees over the floorplan and the routed GDS |
| `scripts/run_switchover.sh` | four-state HO clock switchover and single-reset simulation on the RTL, or with `--netlist DIR --corner ss\|ff` on a routed netlist with SDF delays (shares `scripts/icarus_common.sh` with the X check) |
| `scripts/run_xcheck.sh` | four-state check that no control output is unknown after reset |
| `scripts/check_clock_tree.tcl` | insertion delay and skew per mode and tree |
| `scripts/run_scan_shift.sh` | scan shift simulation of the stitched netlist through every chain |

`build/` holds every generated result and is never committed.

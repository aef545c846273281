# ODTU slice

`odtu_slice` is the line-side ODTU multiplexer and demultiplexer of one line port of our OTN switch chip. On transmit it takes four 32-bit fabric channels on `sys_clk`, buffers each in an elastic store and maps it by asynchronous mapping into the tributary slots of a 128-bit OPU stream for the line framer. On receive it extracts each channel's slot bytes, removes justification and hands the bytes back to the fabric through four more stores. In 10G mode the HO is ODU2 carrying up to four ODU1, and in 2.5G mode it is ODU1 carrying two ODU0 on ganged store pairs. The block is sky130hd at 83.33 MHz with eight 512x32 SRAMs, behind a glitch-free mux of the two HO clocks, and it is signed off in `mode10g`, `mode2g5` and `shift` on one routed database.

![Placed layout](runs/place-ws.png)

The picture shows the placed design of run place-ws: the SRAM array in two columns of four with soft blockages over its channels (red outlines), the sys logic west of it, the HO logic east of it, and the keep-out for the chip's process monitor in the south-east corner.

## Status

The block is **not signed off**. The table gives each target of the specification against its latest measured figure, with the run and commit it comes from. Runs are listed in `runs/runs.csv` with a record of each in `runs/`.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Function: self-checking bench, 11 runs | all pass | all pass | `signoff --only lock,design,bench,coverage,mutants`, 42fafa5 | met |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | same run | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | same run | met, 4 survivors listed below |
| Throughput, 10G, four channels loaded | 3,970 bytes per 1000 HO cycles per channel | 3,983.3 | same run, `+test=workload` | met |
| HO clock switchover, no phase under 6 ns | 6.000 ns | 6.000 ns at least, 27 scenarios | `scripts/run_switchover.sh` in a CI clone of f0f0839 | met |
| Framing back after channel reset | two frames | within two frames plus the sampling allowance in every scenario | same run | met |
| No unknown control output after reset | none | none in 22,029 checks | `scripts/run_xcheck.sh`, 42fafa5 | met |
| Placed instances | about 35,000 (ceiling 70,000) | 44,936 standard cells and 8 SRAMs, taps not counted | place-ws, efa56b8 | 28% over the estimate, under the ceiling |
| Utilization, cells and macros over core less keep-out | 45% | 46.5% (45.0% at the floorplan) | place-ws and the floorplan check, efa56b8 | met |
| Die aspect | 1.4:1 | 1.4001 (2924.68 x 2088.96 um) | same | met |
| Keep-out, south-east, quarter of the core height | no cells, macros, pins or routing | 519.52 um square, empty, met1 to met4 obstructed | same | met |
| Pin edges | HO east, LO west, AHB and scan north | 277 east, 266 west, 112 north, none misplaced | same | met |
| Routing and supply layers | met1-met4, grid met4/met5 | as set | same | met |
| Scan chains | every flop on a chain, no chain across trees | 8 chains (3 sys, 5 HO), 565 to 798 flops, 14 mux leg registers left out | place-ws, efa56b8 | stitched |
| Scan shift through every chain | every bit at `scan_out` after the chain length | 6 of 8 chains clean; chains 2 and 4 failed because the store reset decode was not held off in `scan_mode` | `scripts/run_scan_shift.sh` on the tree of 1951f5c, by hand on a netlist with the feed buffers renamed | fixed in the RTL at the next commit, not rerun |
| Setup at placement, slow corner, mode10g | WNS -0.60 ns or better | +0.387 ns, no failing endpoint; hold +0.020 ns (ideal clocks) | place-ws, efa56b8 | met |
| Setup and hold after the clock tree, mode10g | 0 | -0.240 ns setup, +0.050 ns hold | cts-4, RTL 1951f5c (before the registered drop events) | missed by one path at that commit |
| Insertion delay, every flop and SRAM clock pin | 3.5 ns | 8.35 ns HO (ho_clk_a), 8.33 ns (ho_clk_b), 7.54 ns sys, 7.72 ns in shift | `scripts/check_clock_tree.tcl` on the tree of 1951f5c, estimated wire RC | **missed** |
| Skew per domain | 0.6 ns | 1.32 ns HO, 1.17 ns sys | same | **missed** |
| Global route | no overflow | 220 overflowed edges along the SRAM top edges (from 22,717 before the channel blockages), all settled by detailed routing | route record, 33a6a42 (RTL 1951f5c) | **missed** at global route |
| Detailed routing | no violation | 0 violations | signoff-full record, c5239ef | met |
| Setup and hold at both corners in three modes, extracted | 0 | setup -16.0 ns worst (scan_in budgets in mode2g5), -0.50 ns on lo_rx_data; hold -0.93 ns on scan paths | `signoff run`, signoff-full record, c5239ef (RTL 1951f5c) | **missed** |
| Static IR drop | 3% per rail | 0.55% at 175 mW | same run | met |
| DRC, LVS | clean | clean | same run | met |
| Antenna | clean | 2 met3 nets | same run | **missed** |


Open items stand in `signoff/pending`, one row each with its reason. The main ones:

- Both clock trees are about twice the 3.5 ns insertion limit and twice the 0.6 ns skew limit. The root mux outputs alone sit at 1.5 ns (sys) and 2.3 ns (HO), and the stock tree builder adds 5 to 6 ns below them. The next attempt is a trunk of our own from the scan clock mux at the sinks' centroid, with clkbuf_16 levels, ahead of the leaf clusters.
- The first routed database (RTL 1951f5c, before the last two RTL fixes) passes DRC, LVS, routing, grid and IR drop under `signoff run`, and fails slack (scan port budgets against both trees, `lo_rx_data`, hold on scan paths), clocks, electrical (the unbuffered `scan_mode` fan-out), two antenna nets, the RTL comparison (its RTL is older), unread AHB inputs not yet allowed, and the gate-level run of `test=jc2g5`. The record is `runs/signoff-full.rst`.
- The scan shift simulation has not been rerun since the store resets were held off in `scan_mode`.
- Four mutants of the draw over all modules survive (the bar allows four): the receive channel 2 clock-gate enable stuck on and the transmit channel 0 gate hold bit (power only, no visible output), a constant in the transmit realigner's `fits_with_read` (cannot change a narrow channel), and store 1's fill never reset (reachable only by enabling a channel without `CH_RESET`, which the specification forbids). Two control mutants survive as well, among them the receive frame error register without reset, which shows only if `ho_rst_n` falls in the cycle after a misplaced frame start, where the specification is silent.
- RTL freeze has not been declared. AHB reads now take one wait state, a change of the specification made after the read path missed its budgets at placement.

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

It runs `signoff run signoff/odtu_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the CI checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies) and `signoff run --early` on that database, detailed placement with the floorplan check on it, the fault cases that each of these checks must fail, and the switchover and X simulations. It ends with a line `N passed, N failed` and takes about 25 minutes.

Other targets:

| Command | What it does |
|---|---|
| `scripts/run_bench.sh [TEST]` | builds the bench with Verilator and runs each test |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, under `build/flow` |
| `make timing` | slow-corner timing report of the placed design in `mode10g` |
| `make check-floorplan` | utilization, keep-out, pins, SRAM rows, layers and scan chains of a placed database |
| `make signoff` | every result from a clean checkout to GDS, then `signoff run` and the project's own scripts |
| `scripts/run_switchover.sh` | four-state HO clock switchover and single-reset simulation |
| `scripts/run_xcheck.sh` | four-state check that no control output is unknown after reset |
| `scripts/check_clock_tree.tcl` | insertion delay and skew per mode and tree |
| `scripts/run_scan_shift.sh` | scan shift simulation of the stitched netlist through every chain |

`build/` holds every generated result and is never committed.

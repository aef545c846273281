# ORFS design configuration of odtu_slice on sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

export DESIGN_NAME = odtu_slice
export DESIGN_NICKNAME = odtu_slice
export PLATFORM = sky130hd

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mode10g.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12000

# SRAM views
# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins
# (RSZ-0090 at the slow corner), and the LEF copy gives each input pin an
# antenna gate area, so that the flow protects the nets into the macro.
export SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export MACRO_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/macros
export ADDITIONAL_LEFS = $(MACRO_VIEW_DIR)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(MACRO_VIEW_DIR)/$(SRAM_NAME).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners
export CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# ABC's delay script with the clock period as its target, and Yosys's own
# ABC pass in place: 24,779 cells for 38,447 with the area script under
# -noabc, at the same cell area and better slack at placement
# (runs/synth-settings.rst). The platform's adder map made slower adders.
export ABC_AREA ?= 0
export ADDER_MAP_FILE ?=
export SYNTH_ARGS ?=

# ABC's buffers go at the floorplan, in place of a timing repair there that
# ran 21 minutes on unplaced cells; placement repairs the design instead.
export REMOVE_ABC_BUFFERS ?= 1

# scan_replace has no scan twin for the enable flop, so an enable is built
# as a mux ahead of a plain flop
export DONT_USE_CELLS += sky130_fd_sc_hd__edfx*

# Floorplan
# PRE_FLOORPLAN swaps in the scan flops, then sizes the die from the cell
# area and sets DIE_AREA and CORE_AREA, so no utilization is given here.
export TARGET_UTILIZATION = 0.45
export DIE_ASPECT_RATIO = 1.4
export PLACE_SITE = unithd
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/hooks/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Placement
# Scan chains are stitched after global placement.
# The standard cells take about a sixth of the core outside the SRAMs, so
# the target density sets how crowded each cluster is, not whether the
# cells fit. At 0.55 (up to flow-13) the AHB registers sat at 40 to 47% of
# cell area per 100 um tile beside the array, and the ECO rounds' reroute
# brought their nets back 1.5 to 3.3 times longer (flow-13: 45 of 53 slew
# pins at ss). Global placement at 0.40 on the same floorplan (trial
# gpl-40, runs/place-density.rst) keeps them in the same place at up to
# 33%, takes the densest tile of the die from 5,577 to 4,255 um2 of cells,
# and cuts the AHB registers' net length by 19% and the whole design's by
# 3%; a partial blockage over the registers instead pushed half or all of
# them across the array to the datapath (trials gpl-blk60 and gpl-blk35).
export PLACE_DENSITY ?= 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/padding.tcl

# Clock trees
# The pre-tree hook puts a leaf driver or a clock gate clone over each group
# of clock pins inside one region (flow/clock_tree.tcl), and the tree builder
# then runs on the two root nets, whose sinks are those leaf inputs, and on
# the nets of the HO clock mux leg registers. Small sink clusters keep its
# leaf buffers under about 0.2 pF. The post-tree hook balances the leaf
# stage, aligns the two trees for shift, reads the constraints again under a
# name of its own, since the stage unsets SDC_FILE, and repairs timing.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE := $(SDC_FILE)
export CTS_ARGS ?= -sink_clustering_enable -sink_clustering_size 6 \
  -sink_clustering_max_diameter 150 -distance_between_buffers 400 -repair_clock_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Routing
# Global routing is the flow's own stage (flow/global_route.tcl), which
# sources only the pre-route hook. Antennas are planned on the global route
# with a ratio margin (flow/antenna_plan.tcl), and the stock stage repairs
# what detailed routing leaves in one round.
export ANTENNA_RATIO_MARGIN ?= 30
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/pre_final_report.tcl

# Reports
# With the port budgets on a reference pin after the tree, the stock metrics
# reports can run without end, so the flow writes its own timing reports.
export SKIP_REPORT_METRICS = 1

# Margins
# Design repair works to 20% inside the slew and capacitance limits, as
# extraction of the routed wires adds to what placement estimates, and no
# net goes longer than MAX_WIRE_UM without a buffer. At 600 um the repair
# after the tree put 1,179 buffers on 895 nets, many of them into the
# channels between the SRAM rows, and global routing overflowed 11,935
# edges there; at 1,500 um it put 231 on 71 nets and routed with none.
export HOLD_SLACK_MARGIN ?= 0.05
export SETUP_SLACK_MARGIN ?= 0
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20
export MAX_WIRE_UM ?= 1500

# Closure steps (flow/repair_steps.tcl)
# The same steps serve the flow's stages on estimates and the ECO round on
# sign-off's SPEF, with these goals. Clock leaves over the leaf slew at ss
# become clkbuf_16; nets with an input over the slew goal get their weak
# driver sized under the drive goal, or repeaters at most the spacing apart;
# nets with less setup slack than the minimum (ns) get no repeater: 1.0
# from round 12, whose straight-line repeaters on the chain to
# lo_rx_data[99] took it to -0.17 ns; since round 14 the repeaters follow
# the wire and take its delay's place, and 0.8 lets u_ahb_regs/net22612
# have them (0.953 ns on eco-13a, 0.895 ns on eco-14b; 1,991 um of wire,
# far inputs at 1.13 ns). 0.6 since flow-11, where the slew step left
# net22789 (wire22790, a buf_16 into a receive store's read path over
# 870 um, 0.29 pF) at 0.749 ns of slack in round 1 and 0.679 ns in round 2,
# and sign-off read its far inputs at 0.834 ns. A driver on a failing path whose output is over
# the isolate slew goes behind a buf_16. Clock nets get no repeater.
export REPAIR_CLOCK_LEAF_SLEW ?= 0.20
export REPAIR_SLEW_GOAL ?= 0.65
export REPAIR_DRIVE_GOAL ?= 0.5
export REPAIR_REPEATER_UM ?= 600
export REPAIR_SLEW_MIN_SLACK ?= 0.6
export REPAIR_ISOLATE_SLEW ?= 0.5
export REPAIR_SLEW_CLOCK_NETS ?= 0

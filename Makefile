# Physical flow of odtu_slice, with ORFS as the engine

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 14
VARIANT ?= base
export FLOW_HOME PDK_ROOT

BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/sky130hd/odtu_slice/$(VARIANT)
REPORTS := $(BUILD)/reports/sky130hd/odtu_slice/$(VARIANT)
SDC := $(CURDIR)/constraints/mode10g.sdc
SIGNOFF_CONFIG := signoff/odtu_slice.toml

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
  FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: own-checks all macros synth floorplan place global-place cts modes grt route final gds \
  timing timing-cts timing-grt timing-final route-trial flow-ci ci-checks ci-checks-fault check-floorplan check-floorplan-fault signoff eco eco-repair eco-route power-sources handoff release-record image image-clock image-route clean

all: place

# SRAM views
# Run-time copies of the kit's views: the Liberty without the 0.04 ns slew
# limit on the address and mask buses, the LEF with an antenna gate area on
# every input pin.
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := $(BUILD)/macros

macros: $(MACROS)/$(SRAM).lib $(MACROS)/$(SRAM).lef

$(MACROS)/$(SRAM).lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(MACROS)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

$(MACROS)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(MACROS)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

# ORFS stages
# Each stage below is a target of the keyed recipe (Stage keys, after the
# ECO rounds), which calls ORFS's unconditional do- steps in place of its
# date-judged targets. Global placement is a stage of its own, so that
# continuous integration stops there and place goes on from it.
synth.key = $(RESULTS)/1_synth.key
synth.inputs = flow/config.mk design.json $(wildcard rtl/*) $(SDC) $(MACROS)/$(SRAM).lib $(MACROS)/$(SRAM).lef
# ORFS writes clock_period.txt only when it is older than the SDC, so it is
# removed first to take the period that flow/config.mk sets now.
synth.steps = rm -f $(RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Settings, hooks and the Tcl that they source
FLOW_INPUTS := flow/config.mk $(sort $(wildcard flow/hooks/*.tcl)) flow/setup.tcl flow/floorplan.tcl \
  flow/scan.tcl flow/clock_tree.tcl flow/pdn.tcl flow/repair_steps.tcl $(SDC)

floorplan.key = $(RESULTS)/2_floorplan.key
floorplan.after = synth
floorplan.inputs = $(FLOW_INPUTS)
floorplan.steps = $(ORFS) do-floorplan

global-place.key = $(RESULTS)/3_3_place_gp.key
global-place.after = floorplan
global-place.inputs = $(FLOW_INPUTS)
global-place.steps = $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place.key = $(RESULTS)/3_place.key
place.after = global-place
place.inputs = $(FLOW_INPUTS)
place.steps = $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts.key = $(RESULTS)/4_cts.key
cts.after = place
cts.inputs = $(FLOW_INPUTS)
cts.steps = $(ORFS) do-cts

# From the tree to the guides
# Each session is a stage with a database of its own: the sign-off modes
# repaired on the tree's placement estimates (4_2_modes), the clock
# stage's leaf and trunk steps and the leaf balance on a global route
# (flow/leaf_balance.tcl, 4_3_clock), the driver steps (flow/grt_drivers.tcl,
# 4_4_grt_drivers), the flow's own global routing stage with its repair
# (flow/global_route.tcl, 4_4_grt_repair), the modes again on the global
# route (4_5_grt_modes), and the antenna plan (flow/antenna_plan.tcl),
# which writes 5_1_grt for make grt. The stock stages then take detailed
# routing on.
MODE_SDCS := constraints/mode10g.sdc constraints/mode2g5.sdc constraints/shift.sdc
GRT_INPUTS = $(FLOW_INPUTS) $(MODE_SDCS)

4_2_modes.key = $(RESULTS)/4_2_modes.key
4_2_modes.after = cts
4_2_modes.inputs = $(GRT_INPUTS) flow/mode_timing.tcl
4_2_modes.steps = cp $(RESULTS)/4_cts.odb $(RESULTS)/4_2_modes.odb && $(call mode_sessions,4_2_modes,placement)

4_3_clock.key = $(RESULTS)/4_3_clock.key
4_3_clock.after = 4_2_modes
4_3_clock.inputs = $(GRT_INPUTS) flow/leaf_balance.tcl
4_3_clock.steps = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/leaf_balance.tcl RUN_LOG_NAME_STEM=4_3_clock

4_4_grt_drivers.key = $(RESULTS)/4_4_grt_drivers.key
4_4_grt_drivers.after = 4_3_clock
4_4_grt_drivers.inputs = $(GRT_INPUTS) flow/grt_drivers.tcl
4_4_grt_drivers.steps = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_drivers.tcl RUN_LOG_NAME_STEM=4_4_grt_drivers

4_4_grt_repair.key = $(RESULTS)/4_4_grt_repair.key
4_4_grt_repair.after = 4_4_grt_drivers
4_4_grt_repair.inputs = $(GRT_INPUTS) flow/global_route.tcl
4_4_grt_repair.steps = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=4_4_grt_repair

4_5_grt_modes.key = $(RESULTS)/4_5_grt_modes.key
4_5_grt_modes.after = 4_4_grt_repair
4_5_grt_modes.inputs = $(GRT_INPUTS) flow/mode_timing.tcl
4_5_grt_modes.steps = cp $(RESULTS)/4_4_grt_repair.odb $(RESULTS)/4_5_grt_modes.odb && \
  $(call mode_sessions,4_5_grt_modes,global_route)

grt.key = $(RESULTS)/5_1_grt.key
grt.after = 4_5_grt_modes
grt.inputs = $(GRT_INPUTS) flow/antenna_plan.tcl
grt.steps = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_plan.tcl RUN_LOG_NAME_STEM=5_1_grt

# Detailed routing from the antenna plan's 5_1_grt, which ORFS's do-route
# would write again with its own global route
route.key = $(RESULTS)/5_route.key
route.after = grt
route.inputs = $(GRT_INPUTS)
route.steps = $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final.key = $(RESULTS)/6_final.key
final.after = route
final.inputs = $(GRT_INPUTS)
final.steps = $(ORFS) do-finish && $(ORFS) do-gds

# Sign-off modes on a stage's database
# Each mode is read in a session of its own, as sign-off reads it. The flow
# repairs with mode10g and the scan controls free; this pass then repairs
# setup and hold in mode2g5 and hold in shift, and reports all three.
MODE_STAGE ?= 4_cts
MODE_PARASITICS ?= placement
LOGS := $(BUILD)/logs/sky130hd/odtu_slice/$(VARIANT)
mode_run = MODE_ODB=$(RESULTS)/$(1).odb MODE_PARASITICS=$(2) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl
mode_sessions = test -f $(RESULTS)/$(1).odb && \
  MODE_SDC=$(CURDIR)/constraints/mode2g5.sdc MODE_REPAIR="setup hold" $(call mode_run,$(1),$(2)) RUN_LOG_NAME_STEM=$(1)_mode2g5 && \
  MODE_SDC=$(CURDIR)/constraints/shift.sdc MODE_REPAIR="hold" $(call mode_run,$(1),$(2)) RUN_LOG_NAME_STEM=$(1)_shift && \
  MODE_SDC=$(CURDIR)/constraints/mode10g.sdc MODE_REPAIR="setup hold" $(call mode_run,$(1),$(2)) RUN_LOG_NAME_STEM=$(1)_mode10g && \
  grep -h -A3 '^mode_timing:' $(LOGS)/$(1)_mode*.log $(LOGS)/$(1)_shift.log

modes:
	$(call mode_sessions,$(MODE_STAGE),$(MODE_PARASITICS))

# Timing at placement, slow corner, mode10g
timing: place
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) STAGE_ODB=3_place.odb SDC_FILE=$(SDC) \
	  REPORT_FILE=$(REPORTS)/3_timing_slow.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_slow

# Timing after the tree, with the stage's SDC and propagated clocks
timing-cts: cts
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc PARASITICS=placement \
	  REPORT_FILE=$(REPORTS)/4_timing_slow.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=4_timing_slow

timing-grt:
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc PARASITICS=global_route \
	  REPORT_FILE=$(REPORTS)/5_1_timing_slow.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=5_1_timing_slow

timing-final: final
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc PARASITICS=extract \
	  REPORT_FILE=$(REPORTS)/6_timing_slow.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=6_timing_slow

# Global route trial at placement, for the congestion map
route-trial: place
	SDC_FILE=$(SDC) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_trial.tcl RUN_LOG_NAME_STEM=3_route_trial

# Continuous integration through global placement
flow-ci: global-place
	$(MAKE) --no-print-directory ci-checks STAGE_ODB=3_3_place_gp.odb

# Both checks run, and either failing fails the target
STAGE_ODB ?= 3_place.odb
ci-checks:
	@status=0; \
	CI_ODB=$(RESULTS)/$(STAGE_ODB) SDC_FILE=$(SDC) REPORT_FILE=$(REPORTS)/ci_checks.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks || status=1; \
	if [ -f $(SIGNOFF_CONFIG) ]; then \
	  signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/$(STAGE_ODB) || status=1; \
	else \
	  echo "ci-checks: $(SIGNOFF_CONFIG) does not exist, early sign-off not run"; \
	fi; \
	exit $$status

# Passes only when the CI checks fail on a constraint that matches nothing,
# on a reset pin left without its bound and on an SRAM off the manufacturing
# grid in the wrong orientation
ci-checks-fault:
	mkdir -p $(REPORTS)
	sh tests/cases/make_ci_faults.sh $(RESULTS)/$(STAGE_ODB)
	@if CI_ODB=$(RESULTS)/$(STAGE_ODB) SDC_FILE=$(CURDIR)/tests/cases/ci_unmatched_pin.sdc \
	    REPORT_FILE=$(REPORTS)/ci_checks_fault_sdc.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_fault_sdc \
	    > $(REPORTS)/ci_checks_fault_sdc.log 2>&1; then \
	  echo "ci-checks-fault: the checks passed a constraint that matches nothing"; exit 1; \
	fi
	@grep '^FAIL' $(REPORTS)/ci_checks_fault_sdc.rpt
	@grep -q '^FAIL sdc_read' $(REPORTS)/ci_checks_fault_sdc.rpt
	@if CI_ODB=$(RESULTS)/$(STAGE_ODB) SDC_FILE=$(CURDIR)/tests/cases/ci_reset_unbounded.sdc \
	    REPORT_FILE=$(REPORTS)/ci_checks_fault_reset.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_fault_reset \
	    > $(REPORTS)/ci_checks_fault_reset.log 2>&1; then \
	  echo "ci-checks-fault: the checks passed a reset pin with no bound"; exit 1; \
	fi
	@grep '^FAIL' $(REPORTS)/ci_checks_fault_reset.rpt
	@grep -q '^FAIL unconstrained_endpoints 1 .*u_slave_reset_sync' $(REPORTS)/ci_checks_fault_reset.rpt
	@if CI_ODB=$(BUILD)/faults/sram_illegal.odb SDC_FILE=$(SDC) \
	    REPORT_FILE=$(REPORTS)/ci_checks_fault_sram.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_fault_sram \
	    > $(REPORTS)/ci_checks_fault_sram.log 2>&1; then \
	  echo "ci-checks-fault: the checks passed an illegal SRAM"; exit 1; \
	fi
	@grep '^FAIL' $(REPORTS)/ci_checks_fault_sram.rpt
	@grep -q '^FAIL sram_legal .*off the manufacturing grid, orientation R0' $(REPORTS)/ci_checks_fault_sram.rpt
	@echo "ci-checks-fault: the checks failed on all three bad inputs, as they should"

# Floorplan check of the placed design
CHECK_SETTINGS ?= $(CURDIR)/flow/config.mk
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHAINS_EXPECTED ?= 0
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_SETTINGS=$(CHECK_SETTINGS) CHAINS_EXPECTED=$(CHAINS_EXPECTED) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Passes only when the check fails on a settings file with met5 as the top
# signal layer, and fails for that item alone
check-floorplan-fault:
	mkdir -p $(REPORTS)
	sh tests/cases/make_floorplan_faults.sh
	@if $(MAKE) --no-print-directory check-floorplan \
	    CHECK_SETTINGS=$(CURDIR)/tests/cases/floorplan_top_met5.mk > $(REPORTS)/check_floorplan_fault.log 2>&1; then \
	  cat $(REPORTS)/check_floorplan_fault.log; \
	  echo "check-floorplan-fault: the check passed a settings file with met5 as top layer"; exit 1; \
	fi
	@cat $(REPORTS)/check_floorplan_fault.log
	@grep -q '^FAIL max_routing_layer' $(REPORTS)/check_floorplan_fault.log
	@test $$(grep -c '^FAIL' $(REPORTS)/check_floorplan_fault.log) -eq 1
	@echo "check-floorplan-fault: the check failed on the bad settings, as it should"

# Sign-off from a clean checkout: the flow to GDS, ECO_ROUNDS ECO rounds,
# then sign-off of the last round's database with its record, the netlist
# switchover at both corners and the project's own checks. Every check
# runs, and a missing script fails.
OWN_CHECKS := scripts/run_switchover.sh scripts/run_xcheck.sh scripts/check_floorplan.tcl \
  scripts/check_clock_tree.tcl scripts/run_scan_shift.sh
# The rounds run in the variants eco1, eco2 and so on, each from the one
# before. Eight rounds on route-9 (eco-10c, eco-11a, eco-12a, eco-13a,
# eco-14b, eco-15a, eco-16a, eco-17a) made the signed-off database eco-17a,
# each with the steps of its time (runs/eco-11.rst, runs/eco-14.rst). Their
# steps now run in the flow's stages before detailed routing, and the
# rounds here mend only the last violations.
ECO_ROUNDS ?= 4
# ECO_ROUNDN_SETTINGS go to round N's make eco. In rounds 3 and 4, slow
# nets with 0.2 ns of setup slack or more get repeaters, where the first two
# rounds keep REPAIR_SLEW_MIN_SLACK. On flow-15 a gate clone of round 1 left
# its 1,966 um input net at 1.59 ns of slew at ss with 0.25 ns of slack,
# which round 2 passed over (runs/flow-15.rst).
ECO_ROUND3_SETTINGS ?= REPAIR_SLEW_MIN_SLACK=0.2
# The fourth round repairs no setup. On flow-15 its setup repair stopped
# OpenROAD (signal 11 in makeBufferedNetGroute, from UnbufferMove) on the
# path through the third round's repeaters, which the session sees at
# +0.047 ns and sign-off at -0.010 ns.
ECO_ROUND4_SETTINGS ?= $(ECO_ROUND3_SETTINGS) ECO_SETUP_MARGIN=0
SIGNOFF_ECO = eco$(ECO_ROUNDS)
SIGNOFF_RESULTS = $(BUILD)/results/sky130hd/odtu_slice/$(SIGNOFF_ECO)
FINAL_ODB = $(SIGNOFF_RESULTS)/6_final.odb

# The rounds are keyed stages (ECO rounds, after the ECO settings). The
# checks call make through CHECK_MAKE so that make -n lists them and runs
# none of them, as make runs every line that names the MAKE variable
# itself, even under -n.
CHECK_MAKE = $(MAKE) --no-print-directory
# The project's own checks on the signed-off database run side by side, at
# two or three threads each, with a log each under build/own_checks. The
# clock tree is measured on sign-off's extraction at ss.
OWN_LOGS := $(CURDIR)/build/own_checks
OWN_SPEF ?= $(CURDIR)/build/signoff/$(SIGNOFF_ECO)/parasitics/ss_100C_1v60.spef
OWN_CHECK_NAMES := switchover_rtl switchover_ss switchover_ff xcheck floorplan clock_tree scan_shift
own_check = case $(1) in \
  switchover_rtl) bash scripts/run_switchover.sh ;; \
  switchover_ss) bash scripts/run_switchover.sh --netlist $(SIGNOFF_RESULTS) --corner ss ;; \
  switchover_ff) bash scripts/run_switchover.sh --netlist $(SIGNOFF_RESULTS) --corner ff ;; \
  xcheck) bash scripts/run_xcheck.sh ;; \
  floorplan) $(CHECK_MAKE) check-floorplan CHECK_ODB=$(RESULTS)/3_place.odb CHAINS_EXPECTED=1 ;; \
  clock_tree) CLOCK_DB=$(FINAL_ODB) CLOCK_SPEF=$(OWN_SPEF) \
    openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl ;; \
  scan_shift) bash scripts/run_scan_shift.sh --db $(FINAL_ODB) ;; \
  *) echo "no check $(1)"; false ;; \
  esac

signoff: $(SIGNOFF_ECO)
	@status=0; \
	for script in $(OWN_CHECKS); do \
	  if [ ! -f $$script ]; then echo "signoff: $$script is missing"; status=1; fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_ECO) -j $(NUM_CORES) --record \
	  --out build/signoff/$(SIGNOFF_ECO) || status=1; \
	$(CHECK_MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	rm -rf $(OWN_LOGS) && mkdir -p $(OWN_LOGS) || exit 1; \
	pids=""; \
	for check in $(OWN_CHECK_NAMES); do \
	  ( $(call own_check,$$check) ) > $(OWN_LOGS)/$$check.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for check in $(OWN_CHECK_NAMES); do \
	  echo "== $$check"; tail -15 $(OWN_LOGS)/$$check.log; \
	done; \
	exit $$status

# Picture of the placed design: cell density, SRAMs, keep-out and pins
image:
	mkdir -p $(REPORTS)
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_BOXES=$(REPORTS)/3_place_boxes.txt \
	  openroad -no_init -no_splash -exit flow/layout_dump.tcl
	python3 flow/layout_image.py $(REPORTS)/3_place_boxes.txt $(REPORTS)/3_place.png

# Picture of the clock trees over the floorplan: wires from each clock
# driver to its loads, sys blue and HO red, on the tree's database
image-clock:
	mkdir -p $(REPORTS)
	IMAGE_ODB=$(RESULTS)/4_cts.odb IMAGE_BOXES=$(REPORTS)/4_cts_clock.txt IMAGE_CLOCK=1 \
	  openroad -no_init -no_splash -exit flow/layout_dump.tcl
	python3 flow/layout_image.py $(REPORTS)/4_cts_clock.txt $(REPORTS)/4_cts_clock.png

# ECO round on the routed database, in a variant of its own whose 6_1_fill
# feeds that variant's final report and GDS. Each sign-off mode gets a
# repair session (flow/eco.tcl): in mode10g the clock leaves, the SRAM pins
# over the antenna limit, setup and hold (ECO_FIRST_REPAIR), then hold in
# shift and in mode2g5. A last session routes once for all of them,
# incrementally (ECO_ROUTING=incremental, the changed nets and their
# neighbours) or every signal net again (ECO_ROUTING=full).
# ECO_FROM names the routed input. The make variables differ from the
# environment names that flow/eco.tcl reads, as a variable set on make's
# command line reaches every session's environment.
# The first session reads sign-off's SPEF of the same database where
# sign-off has run on it.
ECO_VARIANT ?= eco
ECO_FROM ?= $(RESULTS)/6_final.odb
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/$(VARIANT)/parasitics
ECO_ROUTING ?= incremental
# Repair reads sign-off's SPEF, and takes wire-load models for the nets it
# makes (EST-0027): placement estimates, before or after the SPEF, stopped
# repair on EST-0104, and read alone they put the worst setup path at
# +0.25 ns against -0.91 ns routed (eco-8e). Design repair is left out, as
# its long-wire buffers, seen light, routed into 300 fF loads (eco-8c).
# The steps run in the order given. Setup repair comes before straighten,
# so that it works on the routed parasitics and the runs that it leaves
# failing are then laid straight (round 10 on route-9, in one round what
# eco-8f and eco-9c took two for). Leaves whose measured slew at ss is over
# REPAIR_CLOCK_LEAF_SLEW are made clkbuf_16 (eco-9c: clock slew at tt passed).
# isolate puts a buf_16 between a register or gate on a failing path and
# its long net of several loads (eco-10a: u_ahb_regs/control_mode).
# drive sizes up or buffers the weak drivers of nets over the slew goal,
# first, while every net still has its routed parasitics (round 11: on
# eco-10c 59 of the 110 nets over the limit had a driver over it); slew
# then splits long nets whose far inputs are over it behind strong drivers
# (round 12: on eco-11a, 45 nets of 1,000 to 1,500 um behind buf_12 and
# buf_16, most into SRAM data pins); since round 14 its repeaters follow
# the routed wire (eco-13a: three nets whose repeaters stood on the
# straight line ran round the SRAM array, 2,000 um for 500 to 1,070 um),
# and the drive step leaves buf_8 and stronger to it. trunk clones a
# clkbuf_16 beside itself for the far loads of a clock net over the goal
# (eco-13a: an HO trunk net of 2,340 um at 0.88 ns). balance takes balance
# cells off the leaves later than the latest leaf without them and pads the
# leaves more than 0.4 ns ahead of it, on sign-off's SPEF (on flow-16's eco4
# it took 233 cells off HO leaves, the HO tree from 5.858 to 5.522 ns, and
# padded 168 sys leaves, the sys skew from 0.698 to 0.503 ns, with the new
# nets unextracted).
ECO_FIRST_REPAIR ?= drive slew trunk clock balance antenna isolate setup straighten hold
# Setup repair in the rounds aims this many ns above zero, where the flow's
# stages aim at SETUP_SLACK_MARGIN (0): the round's reroute takes slack
# that its repair cannot see. A second round on flow-11's eco1 took
# u_config_sync/ho_config[62] to read_pointer[9] of the transmit store 0
# from +0.095 to -0.082 ns at sign-off (trial eco2L), and on that eco1
# only 4 registers' inputs had less than 0.3 ns at ss in mode10g.
ECO_SETUP_MARGIN ?= 0.25
ECO_ANTENNA_ROUNDS ?= 10
# With ECO_SPEF_LATER=1 the shift and mode2g5 sessions read sign-off's SPEF
# too (hold in shift on eco-8f: -0.026 ns so, +0.05 ns on placement
# estimates, -0.044 ns at sign-off). The slew step's repeaters (eco-9a)
# had their nets rerouted round the wires kept, into 300 to 540 fF, while
# the routing session's global route took the flow's layer adjustments;
# since round 11 it takes none. Clock nets get no repeater. The steps'
# goals and limits are the flow's settings (flow/config.mk, Closure steps).
ECO_SPEF_LATER ?= 1
# The repair of the shift and mode2g5 sessions; empty for a round that
# only mends what an earlier round's routing left (eco-9b: SRAM antennas)
ECO_LATER_REPAIR ?= hold
ECO_STRAIGHTEN_BELOW ?= 0.1
# Layer adjustment of the routing session's global route, on met1 to met4
# (the flow's are in flow/hooks/pre_global_route.tcl; flow/eco.tcl says why not here)
ECO_ROUTE_ADJUST ?= 0
# Nets whose wire is longer than this many times their pin box's half
# perimeter plus this many um are routed again with the round's
ECO_DETOUR_TIMES ?= 1.5
ECO_DETOUR_LENGTH ?= 100
# A net of an unchanged neighbour of a changed cell keeps its wire when
# that wire is longer than this many um: 300 until round 14, whose reroute
# of neighbours' nets of 114 to 296 um in the AHB registers brought them
# back 50 to 230% longer (u_ahb_regs/data_select[8]: 220 um to 723 um,
# its register then at 1.48 ns of slew); a pin that a kept wire leaves
# without access point is freed by the routing session's next try
ECO_NEIGHBOUR_KEEP ?= 100
# After the routing session's detailed route, its nets whose wire breaks the
# detour limit above or runs longer than ECO_REGROWTH_TIMES times their wire
# before the round plus ECO_REGROWTH_LENGTH um are routed once more, in up to
# ECO_REROUTE_PASSES passes. Two passes in flow-13 (runs/flow-13.rst) took
# such nets from 185 to 166 in round 1 and from 169 to 157 in round 2, added
# about 30 minutes a round, and left 53 slew pins at ss on nets whose wires
# still ran 1.5 to 3.3 times their length before round 2; off since then.
ECO_REROUTE_PASSES ?= 0
ECO_REGROWTH_TIMES ?= 1.25
ECO_REGROWTH_LENGTH ?= 20
ECO_RESULTS = $(BUILD)/results/sky130hd/odtu_slice/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/logs/sky130hd/odtu_slice/$(ECO_VARIANT)
# OpenROAD reads the script as it runs, so a round may run from a copy of
# flow/ while the script is edited
ECO_SCRIPT ?= $(CURDIR)/flow/eco.tcl
ECO_REPAIRED ?= $(ECO_RESULTS)/eco_mode2g5.odb
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
ECO_RUN = ECO_SNAPSHOT=$(ECO_RESULTS)/eco_snapshot.txt ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
  ECO_SETUP_MARGIN_NS=$(ECO_SETUP_MARGIN) \
  ECO_SPEF_ALL=$(ECO_SPEF_LATER) ECO_STRAIGHTEN_SLACK=$(ECO_STRAIGHTEN_BELOW) ECO_ROUTE_ADJUSTMENT=$(ECO_ROUTE_ADJUST) ECO_DETOUR_RATIO=$(ECO_DETOUR_TIMES) \
  ECO_DETOUR_UM=$(ECO_DETOUR_LENGTH) ECO_NEIGHBOUR_KEEP_UM=$(ECO_NEIGHBOUR_KEEP) ECO_REROUTE_PASSES=$(ECO_REROUTE_PASSES) \
  ECO_REGROWTH_RATIO=$(ECO_REGROWTH_TIMES) ECO_REGROWTH_UM=$(ECO_REGROWTH_LENGTH) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT)

eco: eco-repair eco-route

eco-repair:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) \
	  $(BUILD)/reports/sky130hd/odtu_slice/$(ECO_VARIANT)
	cp $(dir $(ECO_FROM))1_2_yosys.v $(dir $(ECO_FROM))1_2_yosys.sdc $(dir $(ECO_FROM))scan_chains.txt \
	  $(ECO_RESULTS)/
	ECO_INPUT=$(ECO_FROM) ECO_OUTPUT=$(ECO_RESULTS)/eco_mode10g.odb \
	  ECO_SDC=$(CURDIR)/constraints/mode10g.sdc ECO_REPAIR="$(ECO_FIRST_REPAIR)" ECO_ROUTE=none \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=eco_mode10g
	ECO_INPUT=$(ECO_RESULTS)/eco_mode10g.odb ECO_OUTPUT=$(ECO_RESULTS)/eco_shift.odb \
	  ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_REPAIR="$(ECO_LATER_REPAIR)" ECO_ROUTE=none \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=eco_shift
	ECO_INPUT=$(ECO_RESULTS)/eco_shift.odb ECO_OUTPUT=$(ECO_RESULTS)/eco_mode2g5.odb \
	  ECO_SDC=$(CURDIR)/constraints/mode2g5.sdc ECO_REPAIR="$(ECO_LATER_REPAIR)" ECO_ROUTE=none \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=eco_mode2g5

# The routing session; ECO_REPAIRED may name another variant's repaired
# database, with its snapshot, to route the same repair both ways. A
# session that stops on DRT-1231 (a pin without access point) runs again
# from the same database, up to ECO_ROUTE_TRIES sessions in all, with the
# nets of the cells that the stopped sessions' logs name routed again too
# (flow/eco.tcl says why).
ECO_ROUTE_TRIES ?= 4
eco-route:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) \
	  $(BUILD)/reports/sky130hd/odtu_slice/$(ECO_VARIANT)
	@if [ "$(ECO_REPAIRED)" != "$(ECO_RESULTS)/eco_mode2g5.odb" ]; then \
	  cp $(dir $(ECO_REPAIRED))1_2_yosys.v $(dir $(ECO_REPAIRED))1_2_yosys.sdc \
	    $(dir $(ECO_REPAIRED))scan_chains.txt $(dir $(ECO_REPAIRED))eco_snapshot.txt $(ECO_RESULTS)/; \
	fi
	@logs=""; attempt=1; \
	while :; do \
	  stem=eco_route; [ $$attempt -gt 1 ] && stem=eco_route_$$attempt; \
	  ECO_DRT_LOGS="$$logs" ECO_INPUT=$(ECO_REPAIRED) ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
	    ECO_SDC=$(CURDIR)/constraints/mode10g.sdc ECO_REPAIR="" ECO_ROUTE=$(ECO_ROUTING) \
	    $(ECO_RUN) RUN_LOG_NAME_STEM=$$stem && break; \
	  log=$(ECO_LOGS)/$$stem.log; \
	  if [ $$attempt -ge $(ECO_ROUTE_TRIES) ] || ! grep -q 'DRT-1231' $$log; then exit 1; fi; \
	  echo "eco-route: $$stem stopped on DRT-1231, routing again with its pins' nets"; \
	  logs="$$logs $$log"; attempt=$$((attempt + 1)); \
	done
	$(ECO_ORFS) do-6_report do-gds

# ECO rounds
# Round N is the stage ecoN, which runs make eco in the variant ecoN from
# the routed database of the variant before it (VARIANT for the first).
# Before it, the stage spef-VARIANT has sign-off extract that database's
# SPEF (build/signoff/VARIANT) and report the slack that the round starts
# from. That slack may fail before the last round, so only a missing SPEF
# stops the stage.
ECO_ROUND_NUMBERS := $(wordlist 1,$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9)
ECO_SOURCES := $(VARIANT) $(addprefix eco,$(ECO_ROUND_NUMBERS))
SIGNOFF_INPUTS := $(SIGNOFF_CONFIG) signoff/odtu_slice.limits.toml $(MODE_SDCS)
ECO_SETTINGS := $(foreach name,NUM_CORES ECO_ROUTING ECO_FIRST_REPAIR ECO_SETUP_MARGIN ECO_ANTENNA_ROUNDS ECO_SPEF_LATER \
  ECO_LATER_REPAIR ECO_STRAIGHTEN_BELOW ECO_ROUTE_ADJUST ECO_DETOUR_TIMES ECO_DETOUR_LENGTH \
  ECO_NEIGHBOUR_KEEP ECO_ROUTE_TRIES ECO_REROUTE_PASSES ECO_REGROWTH_TIMES ECO_REGROWTH_LENGTH,$(name)=$($(name)))

# $(1) round, $(2) variant that it starts from, $(3) stage before the SPEF
define eco_round
spef-$(2).key = $(CURDIR)/build/signoff/$(2)/spef.key
spef-$(2).after = $(3)
spef-$(2).inputs = $(SIGNOFF_INPUTS)
spef-$(2).steps = signoff run $(SIGNOFF_CONFIG) -D variant=$(2) -j $(NUM_CORES) --only parasitics,slack \
  --out $(CURDIR)/build/signoff/$(2) || test -f $(CURDIR)/build/signoff/$(2)/parasitics/ss_100C_1v60.spef
eco$(1).key = $(BUILD)/results/sky130hd/odtu_slice/eco$(1)/6_final.key
eco$(1).after = spef-$(2)
eco$(1).inputs = $(GRT_INPUTS) $(ECO_SCRIPT)
eco$(1).settings = $(ECO_SETTINGS)
eco$(1).steps = $(MAKE) --no-print-directory eco ECO_VARIANT=eco$(1) \
  ECO_FROM=$(BUILD)/results/sky130hd/odtu_slice/$(2)/6_final.odb ECO_SPEF_DIR=$(CURDIR)/build/signoff/$(2)/parasitics \
  $(ECO_ROUND$(1)_SETTINGS)
endef
$(foreach round,$(ECO_ROUND_NUMBERS),$(eval $(call eco_round,$(round),$(word $(round),$(ECO_SOURCES)),$(if \
  $(filter 1,$(round)),final,$(word $(round),$(ECO_SOURCES))))))

# Stage keys
# A stage's key is the SHA-256 of the key of the stage before it, of its
# commands and settings as make expands them, with any flow/config.mk
# setting given to make, and of the content of its input files
# (flow/stage_key.sh). The key is kept beside the stage's database, and a
# stage whose key is unchanged is not run again, so file dates decide
# nothing. A stage that runs removes its own key and every later one
# first, and writes its key once its commands have finished, so a stopped
# run resumes at the first stage not finished or whose inputs changed.
# Paths are keyed relative to the checkout.
STAGES := synth floorplan global-place place cts 4_2_modes 4_3_clock 4_4_grt_drivers 4_4_grt_repair \
  4_5_grt_modes grt route final $(foreach round,$(ECO_ROUND_NUMBERS),spef-$(word $(round),$(ECO_SOURCES)) eco$(round))
STAGE_KEY = bash flow/stage_key.sh
CONFIG_NAMES := $(shell sed -n 's/^export \([A-Z0-9_]*\) *?=.*/\1/p' flow/config.mk)
CONFIG_GIVEN = $(foreach name,$(CONFIG_NAMES),$(if $(filter-out undefined,$(origin $(name))),$(name)=$($(name))))
stage_settings = '$(subst ','\'',$(strip $(subst $(CURDIR)/,,$($(1).steps) $($(1).settings) $(CONFIG_GIVEN))))'
stage_inputs = $(subst $(CURDIR)/,,$($(1).inputs))

# Key files of a stage and of every stage after it
keys_from = $(if $(filter $(1),$(firstword $(2))),$(foreach stage,$(2),$($(stage).key)),$(if \
  $(2),$(call keys_from,$(1),$(wordlist 2,$(words $(2)),$(2)))))

.PHONY: $(STAGES) stages
synth: macros
$(foreach stage,$(STAGES),$(eval $(stage): $($(stage).after)))

$(STAGES):
	@after=$(if $($@.after),$$(cat $($($@.after).key)),none) || exit 1; \
	key=$$(STAGE_SETTINGS=$(call stage_settings,$@) $(STAGE_KEY) "$$after" $(call stage_inputs,$@)) || exit 1; \
	if [ "$$key" = "$$(cat $($@.key) 2>/dev/null)" ]; then \
	  echo "$@: key unchanged, not run again"; \
	else \
	  echo "$@: running, key $$key"; \
	  rm -f $(call keys_from,$@,$(STAGES)) && mkdir -p $(dir $($@.key)) && \
	  ( $($@.steps) ) && echo $$key > $($@.key); \
	fi

# Each stage as done, stale (an input changed or a stage before it is not
# done) or not run
stages: macros
	@expected=none; before=done; \
	$(foreach stage,$(STAGES),expected=$$(STAGE_SETTINGS=$(call stage_settings,$(stage)) \
	  $(STAGE_KEY) "$$expected" $(call stage_inputs,$(stage))) || exit 1; \
	  if [ ! -f $($(stage).key) ]; then state="not run"; \
	  elif [ "$$before" = done ] && [ "$$(cat $($(stage).key))" = "$$expected" ]; then state=done; \
	  else state=stale; fi; \
	  printf '%-16s %s\n' $(stage) "$$state"; before=$$state;)

# IR-drop feed points of the final database, for [power] in the sign-off configuration
power-sources:
	mkdir -p $(REPORTS)
	POWER_ODB=$(FINAL_ODB) POWER_SOURCES=$(REPORTS)/power_sources.toml \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl

# Picture of the routed GDS: wires by layer over the cell outlines
IMAGE_WIDTH ?= 900
image-route:
	mkdir -p $(REPORTS)
	klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd out=$(REPORTS)/6_final.png \
	  -rd width=$(IMAGE_WIDTH) -rd height=$(shell echo $$(( $(IMAGE_WIDTH) * 5 / 7 ))) -r flow/route_image.py

# Hand-off views of the routed block (flow/handoff.mk)
include flow/handoff.mk

clean:
	rm -rf $(BUILD)

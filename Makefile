# Physical flow of odtu_slice, with ORFS as the engine

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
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

.PHONY: all macros synth floorplan place global-place cts route final \
  timing route-trial flow-ci ci-checks ci-checks-fault check-floorplan check-floorplan-fault signoff image clean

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
synth: macros
	$(ORFS) synth

floorplan: macros
	$(ORFS) floorplan

global-place: macros
	$(ORFS) 3_3_place_gp

place: macros
	$(ORFS) place

cts: macros
	$(ORFS) cts

route: macros
	$(ORFS) route

final: macros
	$(ORFS) final

# Timing at placement, slow corner, mode10g
timing: place
	mkdir -p $(REPORTS)
	RESULTS_DIR=$(RESULTS) STAGE_ODB=3_place.odb SDC_FILE=$(SDC) \
	  REPORT_FILE=$(REPORTS)/3_timing_slow.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_slow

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

# Passes only when the CI checks fail on a constraint that matches nothing
# and on an SRAM off the manufacturing grid in the wrong orientation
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
	@if CI_ODB=$(BUILD)/faults/sram_illegal.odb SDC_FILE=$(SDC) \
	    REPORT_FILE=$(REPORTS)/ci_checks_fault_sram.rpt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_fault_sram \
	    > $(REPORTS)/ci_checks_fault_sram.log 2>&1; then \
	  echo "ci-checks-fault: the checks passed an illegal SRAM"; exit 1; \
	fi
	@grep '^FAIL' $(REPORTS)/ci_checks_fault_sram.rpt
	@grep -q '^FAIL sram_legal .*off the manufacturing grid, orientation R0' $(REPORTS)/ci_checks_fault_sram.rpt
	@echo "ci-checks-fault: the checks failed on both bad inputs, as they should"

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

signoff:
	signoff run $(SIGNOFF_CONFIG)

# Picture of the placed design: cell density, SRAMs, keep-out and pins
image:
	mkdir -p $(REPORTS)
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_BOXES=$(REPORTS)/3_place_boxes.txt \
	  openroad -no_init -no_splash -exit flow/layout_dump.tcl
	python3 flow/layout_image.py $(REPORTS)/3_place_boxes.txt $(REPORTS)/3_place.png

clean:
	rm -rf $(BUILD)

# Hand-off views of the routed block for the chip top, in a folder of
# their own. HANDOFF_RESULTS can point at another routed design.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_DESIGN ?= odtu_slice
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES ?= mode10g mode2g5 shift
HANDOFF_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
HANDOFF_JOBS ?= 3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TOLERANCE ?= 0.02

# Corners
# Each corner has its cell library and the kit's extraction rules of the
# same corner. The SRAM has one Liberty, at typical, at every corner.
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_LIBS_ss_100C_1v60 := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACROS)/$(SRAM).lib
HANDOFF_LIBS_ff_n40C_1v95 := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACROS)/$(SRAM).lib
HANDOFF_RULES_ss_100C_1v60 := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RULES_ff_n40C_1v95 := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# Resistance per cut in ohms, which the technology LEF leaves out
HANDOFF_CUT_OHMS ?= mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Obstruction reach into the keep-out, in um, over the rails of the row above it
HANDOFF_KEEPOUT_HALO ?= 0.48

HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SCENES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_MODELS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(scene).lib)
HANDOFF_VIEWS := .gds .lef .v .pins _pins.tcl $(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES))) \
  $(addsuffix .spef,$(addprefix _,$(HANDOFF_CORNERS))) $(addsuffix .lib,$(addprefix _,$(HANDOFF_SCENES))) \
  $(addsuffix _early.lib,$(addprefix _,$(HANDOFF_SCENES)))

.PHONY: handoff handoff-models

# The models are written from run-time copies of the SDCs without
# set_driving_cell, which the recipe makes and checks.
handoff:
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)) $(HANDOFF_RULES_$(corner))); do \
	  if [ ! -f $$file ]; then echo "handoff: $$file does not exist"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
	@for mode in $(HANDOFF_MODES); do \
	  cp constraints/$$mode.sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$$mode.sdc; \
	  sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/$$mode.sdc > $(HANDOFF_WORK)/$$mode.model.sdc; \
	  removed=$$(( $$(wc -l < constraints/$$mode.sdc) - $$(wc -l < $(HANDOFF_WORK)/$$mode.model.sdc) )); \
	  echo "handoff: $$mode.model.sdc has $$removed set_driving_cell lines less than $$mode.sdc"; \
	  if grep -q set_driving_cell $(HANDOFF_WORK)/$$mode.model.sdc || [ $$removed -lt 1 ]; then \
	    echo "handoff: set_driving_cell of $$mode.sdc not removed"; exit 1; \
	  fi; \
	done
	$(HANDOFF_ENV) HANDOFF_CUT_OHMS="$(HANDOFF_CUT_OHMS)" HANDOFF_KEEPOUT_HALO=$(HANDOFF_KEEPOUT_HALO) \
	  HANDOFF_EXTRACTION="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_RULES_$(corner)))" \
	  openroad -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/handoff.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/handoff.log; exit 1; }
	@grep '^handoff:\|^pin_order:' $(HANDOFF_WORK)/handoff.log
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-models
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $(HANDOFF_DIR)/$(HANDOFF_DESIGN)$$view ]; then \
	    echo "handoff: $(HANDOFF_DESIGN)$$view is missing or empty"; status=1; \
	  fi; \
	done; \
	ls -l $(HANDOFF_DIR); \
	exit $$status

# One timing model per mode and corner, each in an OpenROAD session of its
# own. The same session times the earliest path to each output, from which
# the early view is written beside the model.
handoff-models: $(HANDOFF_MODELS)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib:
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*))" \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(word 1,$(subst _, ,$*)).model.sdc \
	  HANDOFF_EARLY_TIMING=$(HANDOFF_WORK)/$*.early.tsv \
	  openroad -no_init -no_splash -exit flow/timing_model.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$*.log; exit 1; }
	@test -s $@
	$(HANDOFF_PYTHON) flow/early_model.py $@ $(HANDOFF_WORK)/$*.early.tsv --tolerance $(HANDOFF_TOLERANCE) \
	  --output $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$*_early.lib --table $(HANDOFF_WORK)/$*.early.arcs

# Checks of the hand-off views
# Each check can be pointed at another view by its CHECK_ variable, which
# is how the fault cases run them.
HANDOFF_CHECK_DIR ?= $(CURDIR)/build/handoff_check
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff/full
HANDOFF_CLOCK_PORTS ?= sys_clk ho_clk_a ho_clk_b scan_clk
SRAM_KIT_LIB := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SIGNOFF_LIBS_ss_100C_1v60 := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_KIT_LIB)
SIGNOFF_LIBS_ff_n40C_1v95 := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_KIT_LIB)
CHECK_LEF ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef
CHECK_GDS ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
CHECK_PINS ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).pins
CHECK_PLACE_PINS ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_pins.tcl
CHECK_MODEL_DIR ?= $(HANDOFF_DIR)
CHECK_EARLY_DIR ?= $(HANDOFF_DIR)
CHECK_SCENES ?= $(HANDOFF_SCENES)
CHECK_OUT ?= $(HANDOFF_CHECK_DIR)

.PHONY: handoff-check handoff-check-layout handoff-check-timing handoff-check-top handoff-check-early-read \
  handoff-check-fault

# All four checks run, and any failing fails the target
handoff-check:
	@status=0; \
	$(MAKE) --no-print-directory handoff-check-layout || status=1; \
	$(MAKE) --no-print-directory handoff-check-timing || status=1; \
	$(MAKE) --no-print-directory handoff-check-top || status=1; \
	$(MAKE) --no-print-directory handoff-check-early-read || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; else echo "handoff-check: PASS"; fi; \
	exit $$status

# LEF, GDS and pin order against each other and the routed database
handoff-check-layout:
	mkdir -p $(CHECK_OUT)
	CHECK_ODB=$(HANDOFF_ODB) CHECK_FACTS=$(CHECK_OUT)/layout_facts.tsv \
	  openroad -no_init -no_splash -exit scripts/check_handoff_layout.tcl > $(CHECK_OUT)/layout_facts.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/layout_facts.log; exit 1; }
	$(HANDOFF_PYTHON) scripts/check_handoff_layout.py --facts $(CHECK_OUT)/layout_facts.tsv \
	  --lef $(CHECK_LEF) --gds $(CHECK_GDS) --pins $(CHECK_PINS) --place-pins $(CHECK_PLACE_PINS) \
	  --kit-gds $(SRAM_DIR)/gds/$(SRAM).gds --macro $(SRAM) --macros 8 --halo $(HANDOFF_KEEPOUT_HALO) \
	  | tee $(CHECK_OUT)/layout.rpt
	@! grep -q '^FAIL' $(CHECK_OUT)/layout.rpt

# Timing models and early views against the port timing of the routed
# database. The hand-off SPEF must first match sign-off's extraction of its
# corner.
handoff-check-timing:
	mkdir -p $(CHECK_OUT)/timing
	rm -f $(foreach scene,$(CHECK_SCENES),$(CHECK_OUT)/timing/$(scene).tsv)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_SIGNOFF)/parasitics/$$corner.spef; \
	  if [ ! -f $$spef ]; then echo "FAIL $$spef does not exist"; status=1; continue; fi; \
	  if [ $$spef -ot $(HANDOFF_ODB) ]; then echo "FAIL $$spef is older than $(HANDOFF_ODB)"; status=1; fi; \
	  $(HANDOFF_PYTHON) scripts/check_handoff_spef.py $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$$corner.spef $$spef || status=1; \
	done; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach scene,$(CHECK_SCENES),$(CHECK_OUT)/timing/$(scene).tsv) || status=1; \
	for scene in $(CHECK_SCENES); do \
	  $(HANDOFF_PYTHON) scripts/check_handoff_timing.py $(CHECK_MODEL_DIR)/$(HANDOFF_DESIGN)_$$scene.lib \
	    $(CHECK_OUT)/timing/$$scene.tsv --early $(CHECK_EARLY_DIR)/$(HANDOFF_DESIGN)_$${scene}_early.lib \
	    --tolerance $(HANDOFF_TOLERANCE) --table $(CHECK_OUT)/timing/$$scene.arcs \
	    --early-table $(CHECK_OUT)/timing/$$scene.early.arcs || status=1; \
	done; \
	exit $$status

$(CHECK_OUT)/timing/%.tsv:
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/$(word 1,$(subst _, ,$*)).sdc > $(CHECK_OUT)/timing/$*.sdc
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) \
	  CHECK_LIBS="$(SIGNOFF_LIBS_$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*))" CHECK_ODB=$(HANDOFF_ODB) \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*).spef \
	  CHECK_SDC=$(CHECK_OUT)/timing/$*.sdc CHECK_REPORT=$@.part CHECK_CLOCK_PORTS="$(HANDOFF_CLOCK_PORTS)" \
	  openroad -no_init -no_splash -exit scripts/check_handoff_timing.tcl > $(CHECK_OUT)/timing/$*.log 2>&1 \
	  || { tail -20 $(CHECK_OUT)/timing/$*.log; exit 1; }
	mv $@.part.sdc $@.sdc
	mv $@.part $@

# Each model in OpenSTA beside a small top with the block's ports, under
# the mode's SDC less its lines on the block's inside. The pins to be timed
# are those the timing check's reference timed on the routed database.
CHECK_REFERENCE_DIR ?= $(HANDOFF_CHECK_DIR)/timing
handoff-check-top:
	mkdir -p $(CHECK_OUT)/top
	@status=0; \
	for scene in $(CHECK_SCENES); do \
	  mode=$${scene%%_*}; corner=$${scene#*_}; \
	  case $$corner in \
	    ss_100C_1v60) libs="$(SIGNOFF_LIBS_ss_100C_1v60)";; \
	    ff_n40C_1v95) libs="$(SIGNOFF_LIBS_ff_n40C_1v95)";; \
	    *) echo "FAIL no libraries for $$corner"; status=1; continue;; \
	  esac; \
	  model=$(CHECK_MODEL_DIR)/$(HANDOFF_DESIGN)_$$scene.lib; \
	  expected=$(CHECK_REFERENCE_DIR)/$$scene.tsv; \
	  if [ ! -s $$expected ]; then echo "FAIL $$expected does not exist, run handoff-check-timing first"; status=1; continue; fi; \
	  grep -v 'get_pins\|get_lib_cells' $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$$mode.sdc > $(CHECK_OUT)/top/$$scene.sdc; \
	  echo "$$scene: $$(grep -c 'get_pins\|get_lib_cells' $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$$mode.sdc) SDC lines on the block's inside left out"; \
	  $(HANDOFF_PYTHON) scripts/check_handoff_top.py $$model --top handoff_top \
	    --verilog $(CHECK_OUT)/top/$$scene.v --probes $(CHECK_OUT)/top/$$scene.pins || { status=1; continue; }; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_MODEL=$$model \
	    CHECK_VERILOG=$(CHECK_OUT)/top/$$scene.v CHECK_TOP=handoff_top CHECK_SDC=$(CHECK_OUT)/top/$$scene.sdc \
	    CHECK_PROBES=$(CHECK_OUT)/top/$$scene.pins CHECK_EXPECTED=$$expected \
	    sta -no_init -no_splash -exit scripts/check_handoff_top.tcl > $(CHECK_OUT)/top/$$scene.log 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^worst\|^check_handoff_top\|^Error' $(CHECK_OUT)/top/$$scene.log; \
	  if ! grep -q '^check_handoff_top:' $(CHECK_OUT)/top/$$scene.log; then \
	    echo "FAIL $$scene: the top's timing session stopped early"; tail -5 $(CHECK_OUT)/top/$$scene.log; status=1; \
	  fi; \
	done; \
	exit $$status

# Early views read by OpenSTA as the chip reads them, first on a small top
# whose block has a late model and an early view of its own, then for each
# mode and corner on a top with the block's moved pins
CELL_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
CHECK_EARLY_READ_LIB ?= $(CURDIR)/tests/cases/early_read_block_early.lib
CHECK_EARLY_READ_SCENES ?= $(CHECK_SCENES)
handoff-check-early-read:
	mkdir -p $(CHECK_OUT)/early_read
	@status=0; \
	early_read() { \
	  CHECK_LEFS="$(CELL_TECH_LEF) $(CELL_LEF) $$1" CHECK_LIBS=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$2.lib \
	    CHECK_MODEL=$$3 CHECK_EARLY=$$4 CHECK_VERILOG=$$5.v CHECK_TOP=early_read_top CHECK_SDC=$$5.sdc \
	    CHECK_PROBES=$$6 CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    openroad -no_init -no_splash -exit scripts/check_handoff_early_read.tcl > $$7 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^check_handoff_early_read' $$7; \
	  if ! grep -q '^check_handoff_early_read:\|^FAIL' $$7; then \
	    echo "FAIL $$7: the session stopped early"; tail -5 $$7; status=1; \
	  fi; \
	}; \
	echo "small top:"; \
	early_read tests/cases/early_read_block.lef ss_100C_1v60 tests/cases/early_read_block.lib $(CHECK_EARLY_READ_LIB) \
	  tests/cases/early_read tests/cases/early_read_probes.tsv $(CHECK_OUT)/early_read/small.log; \
	for scene in $(CHECK_EARLY_READ_SCENES); do \
	  top=$(CHECK_OUT)/early_read/$$scene; \
	  rm -f $$top.v $$top.sdc $$top.probes; \
	  echo "$$scene:"; \
	  $(HANDOFF_PYTHON) scripts/check_handoff_early_read.py $(CHECK_MODEL_DIR)/$(HANDOFF_DESIGN)_$$scene.lib \
	    $(CHECK_EARLY_DIR)/$(HANDOFF_DESIGN)_$${scene}_early.lib --top early_read_top \
	    --verilog $$top.v --sdc $$top.sdc --probes $$top.probes || { status=1; continue; }; \
	  [ -s $$top.probes ] || continue; \
	  early_read $(CHECK_LEF) $${scene#*_} $(CHECK_MODEL_DIR)/$(HANDOFF_DESIGN)_$$scene.lib \
	    $(CHECK_EARLY_DIR)/$(HANDOFF_DESIGN)_$${scene}_early.lib $$top $$top.probes $$top.log; \
	done; \
	exit $$status

# Fault cases
# Passes only when each check fails on its bad input, for the reason the
# input was made to show: a LEF pin off its GDS shape, an abstract that
# obstructs the keep-out, a pin order with two pins swapped, a GDS whose
# SRAM cell is empty, a model written with the SDC's driving cells, an
# early view that is a copy of the late model, a model without the
# clock-to-output arcs of ho_tx_data, and an early view whose cell is named
# apart from the late model's.
HANDOFF_FAULTS := $(HANDOFF_CHECK_DIR)/faults
HANDOFF_FAULT_SCENE := mode10g_ss_100C_1v60

define handoff_fault
	@if $(MAKE) --no-print-directory $(2) CHECK_OUT=$(HANDOFF_FAULTS)/$(1) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	  cat $(HANDOFF_FAULTS)/$(1).log; echo "handoff-check-fault: the check passed $(1)"; exit 1; \
	fi
	@echo "$(1):"; grep '^FAIL' $(HANDOFF_FAULTS)/$(1).log | head -4
	@grep -q '$(3)' $(HANDOFF_FAULTS)/$(1).log || { echo "handoff-check-fault: $(1) failed for another reason"; exit 1; }
endef

handoff-check-fault:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)/timing
	sh tests/cases/handoff_faults.sh $(HANDOFF_DIR) $(HANDOFF_FAULTS)
	ln -s $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_ss_100C_1v60.spef $(HANDOFF_FAULTS)/timing/
	$(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_FAULTS)/timing HANDOFF_MODE=mode10g HANDOFF_CORNER=ss_100C_1v60 \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_ss_100C_1v60)" HANDOFF_MODEL_SDC=$(CURDIR)/constraints/mode10g.sdc \
	  HANDOFF_EARLY_TIMING=$(HANDOFF_FAULTS)/timing/early.tsv \
	  openroad -no_init -no_splash -exit flow/timing_model.tcl > $(HANDOFF_FAULTS)/timing/model.log 2>&1 \
	  || { tail -20 $(HANDOFF_FAULTS)/timing/model.log; exit 1; }
	$(call handoff_fault,pin_moved,handoff-check-layout CHECK_LEF=$(HANDOFF_FAULTS)/pin_moved.lef,^FAIL gds_pins ho_tx_data\[0\])
	$(call handoff_fault,keepout_blocked,handoff-check-layout CHECK_LEF=$(HANDOFF_FAULTS)/keepout_blocked.lef,^FAIL obstructions met1 obstruction reaches into the keep-out)
	$(call handoff_fault,pins_swapped,handoff-check-layout CHECK_PINS=$(HANDOFF_FAULTS)/pins_swapped.pins,^FAIL pin_order)
	$(call handoff_fault,sram_empty,handoff-check-layout CHECK_GDS=$(HANDOFF_FAULTS)/sram_empty.gds,^FAIL gds_macro)
	$(call handoff_fault,driving_cell,handoff-check-timing CHECK_MODEL_DIR=$(HANDOFF_FAULTS)/timing CHECK_SCENES=$(HANDOFF_FAULT_SCENE),^FAIL .* off by)
	$(call handoff_fault,early_late_copy,handoff-check-timing CHECK_EARLY_DIR=$(HANDOFF_FAULTS)/early CHECK_SCENES=$(HANDOFF_FAULT_SCENE),^FAIL early view: output .* early .* off by)
	$(call handoff_fault,no_output_arcs,handoff-check-top CHECK_MODEL_DIR=$(HANDOFF_FAULTS)/top CHECK_SCENES=$(HANDOFF_FAULT_SCENE),^FAIL output ho_tx_data)
	$(call handoff_fault,early_read_renamed,handoff-check-early-read CHECK_EARLY_READ_LIB=$(CURDIR)/tests/cases/early_read_block_renamed.lib CHECK_EARLY_READ_SCENES=,^FAIL link_design: STA-1112)
	@echo "handoff-check-fault: every check failed on its bad input, as it should"

# Release record: the commit, the sign-off run and the SHA-256 of each
# hand-off file, written to runs/release-RELEASE.rst
RELEASE ?= 1.0
RELEASE_SIGNOFF ?= not given
release-record:
	python3 scripts/release_record.py $(RELEASE) $(HANDOFF_DIR) "$(RELEASE_SIGNOFF)" runs/release-$(RELEASE).rst

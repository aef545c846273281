# Hand-off views of the routed block for the chip top, in a folder of
# their own. HANDOFF_RESULTS can point at another routed design.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_DESIGN ?= odtu_slice
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_MODES ?= $(CURDIR)/constraints/mode10g.sdc $(CURDIR)/constraints/mode2g5.sdc $(CURDIR)/constraints/shift.sdc
HANDOFF_MODEL_SDC ?= $(SDC)
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIBS := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACROS)/$(SRAM).lib
FAST_LIBS := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACROS)/$(SRAM).lib
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_DIR=$(HANDOFF_DIR) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
HANDOFF_VIEWS := .gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef .pins \
  $(addprefix _,$(notdir $(HANDOFF_MODES)))

handoff:
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_MODES) $(HANDOFF_MODEL_SDC) $(SLOW_LIBS) $(FAST_LIBS); do \
	  if [ ! -f $$file ]; then echo "handoff: $$file does not exist"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
	for sdc in $(HANDOFF_MODES); do cp $$sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$$(basename $$sdc); done
	$(HANDOFF_ENV) HANDOFF_CORNERS="slow fast" \
	  openroad -no_init -no_splash -exit flow/handoff.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=slow HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	  openroad -no_init -no_splash -exit flow/timing_model.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=fast HANDOFF_LIBS="$(FAST_LIBS)" HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	  openroad -no_init -no_splash -exit flow/timing_model.tcl
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $(HANDOFF_DIR)/$(HANDOFF_DESIGN)$$view ]; then \
	    echo "handoff: $(HANDOFF_DESIGN)$$view is missing or empty"; status=1; \
	  fi; \
	done; \
	ls -l $(HANDOFF_DIR); \
	exit $$status

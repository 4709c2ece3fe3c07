PNR_DIR := $(BUILD)/pnr
PNR_SDC ?= constraints/func.sdc
SCAN ?= 1
PNR_TOOL := laypnr
PICTURE_TOOL := openroad

# a speed grade's own settings, which flow/settings.tcl reads over its own
GRADE_SETTINGS ?=
GRADE_BASE_SETTINGS ?=
FLOW_SETTINGS := flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_BASE_SETTINGS)
# the spare-cell script of a base with spares
SPARE_SCRIPT ?=

PNR_ENV := TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RESULTS_DIR=$(PNR_DIR) \
  NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(PNR_SDC) SCAN=$(SCAN)$(if $(GRADE_SETTINGS), GRADE_SETTINGS=$(GRADE_SETTINGS))

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_SETTINGS) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
  flow/south_pins.txt $(wildcard flow/scan_swap.tcl) $(SPARE_SCRIPT) tools/pnr.mk
PLACE_INPUTS := $(PNR_DIR)/1_floorplan.odb $(FLOW_SETTINGS) flow/place.tcl flow/design_checks.tcl $(PNR_SDC) \
  $(wildcard flow/scan_stitch.tcl) tools/pnr.mk

.PHONY: floorplan place picture check-floorplan FORCE

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
picture: $(PNR_DIR)/layout.png

# A stage runs again when the content of its inputs changes, not their dates:
# each stamp holds the sums of the inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(PNR_ENV)"; $(PNR_TOOL) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR_DIR)/1_floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/2_place.stamp: $(PLACE_INPUTS) FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(PNR_ENV) $(PNR_TOOL) -exit -threads $(THREADS) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/1_floorplan.log; rm -f $@; exit 1; }
	@grep -h "^die \|starting area" $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.stamp
	$(PNR_ENV) $(PNR_TOOL) -exit -threads $(THREADS) -log $(PNR_DIR)/2_place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(PNR_DIR)/2_place.log; rm -f $@; exit 1; }
	@! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(PNR_DIR)/1_floorplan.log $(PNR_DIR)/2_place.log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }
	@head -2 $(PNR_DIR)/2_place_timing.rpt

$(PNR_DIR)/layout.png: $(PNR_DIR)/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(PNR_DIR)/final.def --lef $(GDS_LEFS) --image $@ \
	  --routed-image $(PNR_DIR)/layout_routed.png > $(PNR_DIR)/picture.log 2>&1 || { tail -5 $(PNR_DIR)/picture.log; exit 1; }

CHECK_STAGE ?= place
CHECK_DEF ?= $(PNR_DIR)/$(if $(filter floorplan,$(CHECK_STAGE)),1_floorplan,2_place).def
CHECK_SETTINGS ?= flow/settings.tcl

check-floorplan:
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(SYNTH_NETLIST) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) $(PICTURE_TOOL) -exit -no_splash flow/check_floorplan.tcl

# Release 1.5: COUNT_STOP, made by metal alone on release 1.4's routed
# database. Its sources are the RTL, bench and model with release 1.2's patch
# and then eco/count_stop.patch applied; the patched copy is synthesised at the
# grade's clock for the equivalence proof, and the change itself is a stage of
# its own on release 1.4's routed database in build/g12e/pnr.
ECO2_DIR := $(BUILD)/g12e
ECO2_SRC := $(ECO2_DIR)/src
ECO2_CASES := $(ECO2_DIR)/cases
ECO2_PATCH := eco/count_stop.patch
ECO2_FAULTS := $(wildcard tests/cases/count_stop_*.patch)
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(shell cat rtl/files.f 2>/dev/null))
ECO2_SIGNOFF := signoff/balta_ibuf_1g2_eco2.toml

# the make of release 1.5: every rule of the project on its folder, with the
# grade's constraints and settings
ECO2_MAKE = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) $(MAKE) --no-print-directory BUILD=$(ECO2_DIR) \
  RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=constraints/func_1g2.sdc PNR_SDC=constraints/func_1g2.sdc \
  GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) SDC_SUFFIX=_1g2 DESIGN_JSON=eco/design_1_5.json \
  CHECK_VIEWS_CONFIG=$(ECO2_SIGNOFF) THREADS=$(THREADS)

.PHONY: eco2-source

eco2-source: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO_PATCH) $(ECO2_PATCH) $(RTL_FILES) $(wildcard tb/* model/* rtl/macros/*) $(ECO_FAULTS) $(ECO2_FAULTS)
	$(call patched_copy,$(ECO2_SRC),$(ECO2_CASES),$(ECO_PATCH) $(ECO2_PATCH),$(ECO2_FAULTS))

# make eco2-TARGET runs TARGET in the make of release 1.5, for example
# eco2-synth
eco2-%: $(ECO2_SRC)/applied
	$(ECO2_MAKE) $*

# the change on release 1.4's routed database
# The plan reads release 1.4's netlist and DEF; the stage applies it to the
# database, lays the touched nets again and writes the layout.
ECO2_PNR_DIR := $(ECO2_DIR)/pnr
ECO2_BASE := $(SPARE_DIR)/pnr
ECO2_LIBERTY = $(filter-out %fakeregfile_32x46.lib %fakeregfile_64x64.lib,$(wildcard $(LIB_DIR)/*_SS_*.lib*))
ECO2_INPUTS := $(ECO2_BASE)/final.odb $(ECO2_PNR_DIR)/plan.tcl $(FLOW_SETTINGS) $(SPARE_SETTINGS_FILE) \
  $(GRADE_SETTINGS_FILE) flow/eco_count_stop.tcl flow/eco_queries.tcl flow/stage_reports.tcl \
  constraints/func_1g2.sdc tools/eco2.mk
ECO2_ENV = $(PNR_ENV) GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) SDC_FILE=constraints/func_1g2.sdc \
  RESULTS_DIR=$(ECO2_PNR_DIR) ECO_START=$(ECO2_BASE)/final.odb ECO_PLAN=$(ECO2_PNR_DIR)/plan.tcl

.PHONY: eco2-plan eco2-layout eco2-gds

eco2-plan: $(ECO2_PNR_DIR)/plan.tcl
eco2-layout: $(ECO2_PNR_DIR)/final.odb
eco2-gds: $(ECO2_PNR_DIR)/final.gds

$(ECO2_PNR_DIR)/plan.tcl: $(ECO2_BASE)/final.v $(ECO2_BASE)/final.def flow/eco_count_stop_plan.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 flow/eco_count_stop_plan.py --netlist $(ECO2_BASE)/final.v --def $(ECO2_BASE)/final.def \
	  --lef $(CHECK_LEFS) --liberty $(ECO2_LIBERTY) --plan $@.new --report $(ECO2_PNR_DIR)/plan.rpt
	mv $@.new $@

$(ECO2_PNR_DIR)/final.stamp: $(ECO2_INPUTS) FORCE
	$(call content_stamp,$(ECO2_INPUTS))

$(ECO2_PNR_DIR)/final.odb: $(ECO2_PNR_DIR)/final.stamp
	@start=$$(date +%s); \
	$(ECO2_ENV) $(PNR_TOOL) -exit -threads $(THREADS) -log $(ECO2_PNR_DIR)/eco.log flow/eco_count_stop.tcl > /dev/null \
	  || { grep -h "^FAIL\|eco:" $(ECO2_PNR_DIR)/eco.log; tail -5 $(ECO2_PNR_DIR)/eco.log; rm -f $@; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(ECO2_PNR_DIR)/eco.time
	@grep -h "is spare_\|spares taken\|wires cleared" $(ECO2_PNR_DIR)/eco.log
	@head -4 $(ECO2_PNR_DIR)/eco_changes.rpt
	@head -5 $(ECO2_PNR_DIR)/final.rpt

$(ECO2_PNR_DIR)/final.gds: $(ECO2_PNR_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO2_PNR_DIR)/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty 'fakeregfile_.*' --output $@ > $(ECO2_PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO2_PNR_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO2_PNR_DIR)/gds.log

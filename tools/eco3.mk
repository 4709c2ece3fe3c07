# Release 1.6: the APB crossing's synchronizers without reset, made by metal
# alone on release 1.5's routed database. Its sources are release 1.5's with
# eco/reset_crossing.patch applied after eco/count_stop.patch; the patched copy
# is synthesised at the grade's clock for the equivalence proof, and the change
# is a stage of its own in build/g12f/pnr.
ECO3_DIR := $(BUILD)/g12f
ECO3_SRC := $(ECO3_DIR)/src
ECO3_CASES := $(ECO3_DIR)/cases
ECO3_PATCH := eco/reset_crossing.patch
ECO3_FAULTS := $(wildcard tests/cases/reset_crossing_*.patch)
ECO3_RTL_FILES := $(addprefix $(ECO3_SRC)/,$(shell cat rtl/files.f 2>/dev/null))
ECO3_SIGNOFF := signoff/balta_ibuf_1g2_eco3.toml

# the make of release 1.6, with release 1.4's constraints and settings
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3_DIR) \
  RTL_FILES="$(ECO3_RTL_FILES)" SYNTH_SDC=constraints/func_1g2.sdc PNR_SDC=constraints/func_1g2.sdc \
  GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) GRADE_BASE_SETTINGS=$(GRADE_SETTINGS_FILE) \
  SDC_SUFFIX=_1g2 DESIGN_JSON=eco/design_1_6.json CHECK_VIEWS_CONFIG=$(ECO3_SIGNOFF) THREADS=$(THREADS)

.PHONY: eco3-source

eco3-source: $(ECO3_SRC)/applied

$(ECO3_SRC)/applied: $(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(RTL_FILES) $(wildcard tb/* model/* rtl/macros/*) \
  $(ECO_FAULTS) $(ECO2_FAULTS) $(ECO3_FAULTS)
	$(call patched_copy,$(ECO3_SRC),$(ECO3_CASES),$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH),$(ECO2_FAULTS) $(ECO3_FAULTS))

# make eco3-TARGET runs TARGET in the make of release 1.6, for example
# eco3-synth
eco3-%: $(ECO3_SRC)/applied
	$(ECO3_MAKE) $*

# the change on release 1.5's routed database
ECO3_PNR_DIR := $(ECO3_DIR)/pnr
ECO3_INPUTS := $(ECO2_PNR_DIR)/final.odb $(ECO3_PNR_DIR)/plan.tcl $(FLOW_SETTINGS) $(SPARE_SETTINGS_FILE) \
  $(GRADE_SETTINGS_FILE) flow/eco_count_stop.tcl flow/eco_queries.tcl flow/route_touched.tcl flow/route_touched.py \
  flow/eco_count_stop_final.tcl flow/stage_reports.tcl constraints/func_1g2.sdc tools/eco3.mk
ECO3_ENV = $(PNR_ENV) GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) SDC_FILE=constraints/func_1g2.sdc \
  RESULTS_DIR=$(ECO3_PNR_DIR) ECO_START=$(ECO2_PNR_DIR)/final.odb ECO_PLAN=$(ECO3_PNR_DIR)/plan.tcl

.PHONY: eco3-plan eco3-layout eco3-gds

eco3-plan: $(ECO3_PNR_DIR)/plan.tcl
eco3-layout: $(ECO3_PNR_DIR)/final.odb
eco3-gds: $(ECO3_PNR_DIR)/final.gds

$(ECO3_PNR_DIR)/plan.tcl: $(ECO2_PNR_DIR)/final.odb flow/eco_reset_crossing_plan.py flow/eco_count_stop_plan.py \
  scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 flow/eco_reset_crossing_plan.py --netlist $(ECO2_PNR_DIR)/final.v --def $(ECO2_PNR_DIR)/final.def \
	  --lef $(CHECK_LEFS) --liberty $(ECO2_LIBERTY) --plan $@.new --report $(ECO3_PNR_DIR)/plan.rpt
	mv $@.new $@

$(ECO3_PNR_DIR)/final.stamp: $(ECO3_INPUTS) FORCE
	$(call content_stamp,$(ECO3_INPUTS))

$(ECO3_PNR_DIR)/final.odb: $(ECO3_PNR_DIR)/final.stamp
	$(call metal_change,$(ECO3_ENV),$(ECO3_PNR_DIR))

$(ECO3_PNR_DIR)/final.gds: $(ECO3_PNR_DIR)/final.odb flow/stream_gds.py
	$(call metal_change_gds,$(ECO3_PNR_DIR))

# reset runs on release 1.6's routed netlist, with the run of both resets
.PHONY: eco3-reset-runs eco3-reset-four-state

eco3-reset-runs eco3-reset-four-state: GRADE_RESET_TESTS := $(GRADE_RESET_TESTS) reset_both

eco3-reset-runs: $(ECO3_SRC)/applied
	$(call reset_runs,$(ECO3_MAKE),$(ECO3_DIR))

eco3-reset-four-state: $(ECO3_SRC)/applied
	$(call reset_four_state,$(ECO3_MAKE),$(ECO3_DIR))

# picture of the cells whose pins the change moved and the wires of their nets
.PHONY: eco3-picture

eco3-picture: $(ECO3_PNR_DIR)/layout_change.png

$(ECO3_PNR_DIR)/layout_change.png: $(ECO3_PNR_DIR)/final.odb flow/eco_picture.py flow/picture.py
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO3_PNR_DIR)/final.def --lef $(GDS_LEFS) \
	  --moved $(ECO3_PNR_DIR)/plan.tcl --base 1.5 --image $@ > $(ECO3_PNR_DIR)/picture.log 2>&1 \
	  || { tail -5 $(ECO3_PNR_DIR)/picture.log; exit 1; }
	@tail -1 $(ECO3_PNR_DIR)/picture.log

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

# the make of release 1.5: every rule of the project on its folder, with
# release 1.4's constraints and settings
ECO2_MAKE = GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) $(MAKE) --no-print-directory BUILD=$(ECO2_DIR) \
  RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=constraints/func_1g2.sdc PNR_SDC=constraints/func_1g2.sdc \
  GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) GRADE_BASE_SETTINGS=$(GRADE_SETTINGS_FILE) \
  SDC_SUFFIX=_1g2 DESIGN_JSON=eco/design_1_5.json CHECK_VIEWS_CONFIG=$(ECO2_SIGNOFF) THREADS=$(THREADS)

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
  $(GRADE_SETTINGS_FILE) flow/eco_count_stop.tcl flow/eco_queries.tcl flow/route_touched.tcl flow/route_touched.py \
  flow/eco_count_stop_final.tcl flow/stage_reports.tcl constraints/func_1g2.sdc tools/eco2.mk
ECO2_ENV = $(PNR_ENV) GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) SDC_FILE=constraints/func_1g2.sdc \
  RESULTS_DIR=$(ECO2_PNR_DIR) ECO_START=$(ECO2_BASE)/final.odb ECO_PLAN=$(ECO2_PNR_DIR)/plan.tcl

.PHONY: eco2-plan eco2-layout eco2-gds

eco2-plan: $(ECO2_PNR_DIR)/plan.tcl
eco2-layout: $(ECO2_PNR_DIR)/final.odb
eco2-gds: $(ECO2_PNR_DIR)/final.gds

$(ECO2_PNR_DIR)/plan.tcl: $(ECO2_BASE)/final.v $(ECO2_BASE)/final.def flow/eco_count_stop_plan.py scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 flow/eco_count_stop_plan.py --netlist $(ECO2_BASE)/final.v --def $(ECO2_BASE)/final.def \
	  --lef $(CHECK_LEFS) --liberty $(ECO2_LIBERTY) --plan $@.new --report $(ECO2_PNR_DIR)/plan.rpt \
	  --used $(ECO2_PNR_DIR)/spares_used.csv
	mv $@.new $@

$(ECO2_PNR_DIR)/final.stamp: $(ECO2_INPUTS) FORCE
	$(call content_stamp,$(ECO2_INPUTS))

# Three sessions: the edit, the routing of the touched nets with every other
# wire held, and the final database with its reports.
# metal_change ENV DIR: the three sessions of a change in DIR
define metal_change
	@start=$$(date +%s); \
	$(1) $(PNR_TOOL) -exit -threads $(THREADS) -log $(2)/eco.log flow/eco_count_stop.tcl > /dev/null \
	  || { grep -h "^FAIL\|eco:" $(2)/eco.log; tail -5 $(2)/eco.log; rm -f $@; exit 1; }; \
	$(1) ROUTE_DEF_IN=$(2)/edited.def ROUTE_NETS=$(2)/touched_nets.txt \
	  ROUTE_DEF_OUT=$(2)/routed.def ROUTE_DRC=$(2)/eco_drc.rpt \
	  $(PNR_TOOL) -exit -threads $(THREADS) -log $(2)/route.log flow/route_touched.tcl > /dev/null \
	  || { grep -h "^FAIL" $(2)/route.log; tail -5 $(2)/route.log; rm -f $@; exit 1; }; \
	$(1) $(PNR_TOOL) -exit -threads $(THREADS) -log $(2)/final.log flow/eco_count_stop_final.tcl \
	  > /dev/null || { tail -5 $(2)/final.log; rm -f $@; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(2)/eco.time
	@grep -h "is spare_\|spares taken\|wires cleared" $(2)/eco.log
	@grep -h "^held nets\|^touched nets\|^route_touched" $(2)/route.log
	@head -4 $(2)/eco_changes.rpt
	@head -5 $(2)/final.rpt
endef

$(ECO2_PNR_DIR)/final.odb: $(ECO2_PNR_DIR)/final.stamp
	$(call metal_change,$(ECO2_ENV),$(ECO2_PNR_DIR))

# metal_change_gds DIR: the GDS of the change in DIR
define metal_change_gds
	$(PYTHON_EXE) flow/stream_gds.py --def $(1)/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty 'fakeregfile_.*' --output $@ > $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(1)/gds.log
endef

$(ECO2_PNR_DIR)/final.gds: $(ECO2_PNR_DIR)/final.odb flow/stream_gds.py
	$(call metal_change_gds,$(ECO2_PNR_DIR))

# release 1.5's RTL with COUNT_STOP held at 0 against release 1.2's, register
# by register; the variant also sets the read-back, which must stop the proof
# at the APB read data
ECO2_EQ_DIR ?= $(ECO2_DIR)/rtl_eq

# held_copy DIR PATCH: release 1.5's RTL in DIR/src with the patch applied
define held_copy
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(ECO2_SRC)/rtl $(1)/src/
	patch -s -p1 -d $(1)/src < $(2)
	touch $(1)/src/applied
endef

.PHONY: eco2-rtl-equivalence eco2-rtl-equivalence-variant

$(ECO2_EQ_DIR)/low/src/applied: $(ECO2_SRC)/applied tests/cases/proof_count_stop_held_low.patch
	$(call held_copy,$(ECO2_EQ_DIR)/low,tests/cases/proof_count_stop_held_low.patch)

$(ECO2_EQ_DIR)/variant/src/applied: $(ECO2_SRC)/applied tests/cases/proof_count_stop_read_back_set.patch
	$(call held_copy,$(ECO2_EQ_DIR)/variant,tests/cases/proof_count_stop_read_back_set.patch)

eco2-rtl-equivalence: $(ECO_SRC)/applied $(ECO2_EQ_DIR)/low/src/applied
	$(call rtl_proof,$(ECO2_EQ_DIR)/low/proof,$(ECO_RTL_FILES),$(addprefix $(ECO2_EQ_DIR)/low/src/,$(shell cat rtl/files.f)),equal)

eco2-rtl-equivalence-variant: $(ECO_SRC)/applied $(ECO2_EQ_DIR)/variant/src/applied
	$(call rtl_proof,$(ECO2_EQ_DIR)/variant/proof,$(ECO_RTL_FILES),$(addprefix $(ECO2_EQ_DIR)/variant/src/,$(shell cat rtl/files.f)),different --at u_apb_slave.prdata apb_prdata)

# reset runs on release 1.5's routed netlist, as on release 1.4's
.PHONY: eco2-reset-runs eco2-reset-four-state

eco2-reset-runs: $(ECO2_SRC)/applied
	$(call reset_runs,$(ECO2_MAKE),$(ECO2_DIR))

eco2-reset-four-state: $(ECO2_SRC)/applied
	$(call reset_four_state,$(ECO2_MAKE),$(ECO2_DIR))

# picture of the taken spares and the wires of their nets
.PHONY: eco2-picture

eco2-picture: $(ECO2_PNR_DIR)/layout_change.png

$(ECO2_PNR_DIR)/layout_change.png: $(ECO2_PNR_DIR)/final.odb flow/eco_picture.py flow/picture.py
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO2_PNR_DIR)/final.def --lef $(GDS_LEFS) \
	  --taken $(ECO2_PNR_DIR)/spares_used.csv --base 1.4 --image $@ > $(ECO2_PNR_DIR)/picture.log 2>&1 \
	  || { tail -5 $(ECO2_PNR_DIR)/picture.log; exit 1; }
	@tail -1 $(ECO2_PNR_DIR)/picture.log

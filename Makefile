TOP := balta_ibuf
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all ci signoff signoff-release-1-2 signoff-release-1-3 clean ir-bumps check-lef-pins

all: gds

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/checks.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk
include tools/spare.mk
include tools/eco2.mk

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

# release 1.2's release run: release 1.1 rebuilt, the change, both signed off
signoff-release-1-2:
	bash scripts/signoff_1_2.sh

# release 1.3's release run: releases 1.1 and 1.2 against their sums, the
# grade built and signed off, its own checks and views
signoff-release-1-3:
	bash scripts/signoff_1_3.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

# static drop with each supply fed at bumps of 16 um on a 50 um grid per net
# instead of along its M9 pins: the sign-off command's ir check on a copy of
# the configuration with power sources at the bumps
IR_BUMPS_DIR ?= $(BUILD)/ir_bumps
IR_BUMPS_DEF ?= $(BUILD)/pnr/final.def
IR_BUMPS_CONFIG ?= signoff/$(TOP).toml
# for example -D power_run=test=workload_full
IR_BUMPS_FLAGS ?=
ir-bumps:
	@mkdir -p $(IR_BUMPS_DIR)
	python3 scripts/bump_sources.py --def $(IR_BUMPS_DEF) --config $(IR_BUMPS_CONFIG) \
	  --output $(IR_BUMPS_DIR)/$(notdir $(IR_BUMPS_CONFIG))
	signoff run $(IR_BUMPS_DIR)/$(notdir $(IR_BUMPS_CONFIG)) --only ir $(IR_BUMPS_FLAGS) -j $(THREADS) --out $(IR_BUMPS_DIR)/run

# size and pins of the grade's LEF abstract against release 1.2's
# The abstracts are no prerequisites, so that this check never starts a view
# build. A missing file fails it.
LEF_REFERENCE ?= $(BUILD)/views/$(TOP).lef
LEF_CANDIDATE ?= $(GRADE_DIR)/views/$(TOP).lef
check-lef-pins:
	python3 scripts/compare_lef_pins.py --reference $(LEF_REFERENCE) --candidate $(LEF_CANDIDATE) --macro $(TOP)

# spare cells of release 1.4's layout
SPARE_LAYOUT ?= $(BUILD)/g12s/pnr
SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)
SPARE_CASES_DIR ?= $(BUILD)/g12s/spare_cases
SPARE_LIST := doc/spare_list.csv
CHANGE_SITES := eco/release_1_2_change_sites.csv

.PHONY: check-spares check-spares-variants spare-list check-spare-list replay-change change-sites

check-spares:
	python3 scripts/spare_check.py --def $(SPARE_LAYOUT)/final.def --netlist $(SPARE_LAYOUT)/final.v --lef $(SPARE_LEFS)

# spare_variant NAME FAULT: the check on a copy of the layout that the case
# script NAME writes, which must fail and name FAULT
define spare_variant
	python3 tests/cases/$(1).py --def $(SPARE_LAYOUT)/final.def --netlist $(SPARE_LAYOUT)/final.v \
	  --output $(SPARE_CASES_DIR)/$(1)
	! python3 scripts/spare_check.py --def $(SPARE_CASES_DIR)/$(1)/final.def --netlist $(SPARE_CASES_DIR)/$(1)/final.v \
	  --lef $(SPARE_LEFS) > $(SPARE_CASES_DIR)/$(1).log 2>&1
	grep -F '$(2)' $(SPARE_CASES_DIR)/$(1).log
endef

check-spares-variants:
	$(call spare_variant,spare_cluster_removed,FAIL s13: none of the)
	$(call spare_variant,spare_input_on_signal,FAIL s13: spare_s13_nand2_0 A is on net)

# the committed spare list must be the one that the layout gives
spare-list:
	python3 scripts/spare_list.py --def $(SPARE_LAYOUT)/final.def --netlist $(SPARE_LAYOUT)/final.v \
	  --lef $(SPARE_LEFS) --output $(SPARE_LIST)

check-spare-list:
	@mkdir -p $(SPARE_CASES_DIR)
	python3 scripts/spare_list.py --def $(SPARE_LAYOUT)/final.def --netlist $(SPARE_LAYOUT)/final.v \
	  --lef $(SPARE_LEFS) --output $(SPARE_CASES_DIR)/spare_list.csv
	diff $(SPARE_LIST) $(SPARE_CASES_DIR)/spare_list.csv

# release 1.2's 36 ORs and ANDs against the spare list
change-sites:
	python3 scripts/change_sites.py --def $(BUILD)/eco/pnr/final.def --lef $(SPARE_LEFS) --output $(CHANGE_SITES)

replay-change:
	python3 scripts/spare_replay.py --sites $(CHANGE_SITES) --spares $(SPARE_LIST)

# slack of each class against one spare gate of each drive, on release 1.4's
# layout and its sign-off parasitics; the committed table must be the one
# that the layout gives
ENVELOPE_SIGNOFF ?= $(BUILD)/signoff/balta_ibuf_1g2_spare
ENVELOPE_TABLE := doc/spare_envelope.rst
ENVELOPE_DIR ?= $(BUILD)/g12s/envelope

.PHONY: spare-envelope check-spare-envelope

spare-envelope:
	@mkdir -p $(ENVELOPE_DIR)
	GRADE_SETTINGS=flow/settings_1g2_spare.tcl PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SPARE_LAYOUT)/final.def \
	  CHECK_SPEF=$(ENVELOPE_SIGNOFF)/parasitics/SS.spef CHECK_LIBERTY_ROOT=$(ENVELOPE_SIGNOFF)/liberty \
	  CHECK_MODE=func CHECK_CORNER=ss REPORT_FILE=$(ENVELOPE_DIR)/spare_envelope.rst \
	  timeout $(CHECK_TIMEOUT) $(TIMING_TOOL) -exit -no_splash -threads $(CHECK_THREADS) scripts/spare_envelope.tcl \
	  > $(ENVELOPE_DIR)/envelope.log 2>&1 || { tail -20 $(ENVELOPE_DIR)/envelope.log; exit 1; }
	grep -v '^\[' $(ENVELOPE_DIR)/envelope.log | tail -30
	[ "$$(tail -1 $(ENVELOPE_DIR)/envelope.log)" = PASS ]

check-spare-envelope: spare-envelope
	diff $(ENVELOPE_TABLE) $(ENVELOPE_DIR)/spare_envelope.rst

TOP := balta_ibuf
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all ci signoff signoff-release-1-2 signoff-release-1-3 signoff-release-1-4 signoff-release-1-5 clean ir-bumps check-lef-pins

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
include tools/eco3.mk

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

# release 1.4's release run: releases 1.1 to 1.3 against their sums, the base
# with spare cells built against its sums and signed off, its own checks,
# spare checks and views
signoff-release-1-4:
	bash scripts/signoff_1_4.sh

# release 1.5's release run: release 1.4 against its sums, the change by metal
# alone against its sums and signed off, releases 1.1 to 1.3 against their
# sums, its own checks, spare checks and views
signoff-release-1-5:
	bash scripts/signoff_1_5.sh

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

# spare cells of release 1.5's layout, whose change took the spares in its
# list: those must be connected for their use and every other one as in
# release 1.4, and the reach of the free ones is reported without a bound
SPARE_1_5_LAYOUT ?= $(BUILD)/g12e/pnr
SPARE_1_5_USED ?= $(SPARE_1_5_LAYOUT)/spares_used.csv
SPARE_1_5_CASES_DIR ?= $(BUILD)/g12e/spare_cases
SPARE_1_5_LIST := doc/spare_list_1_5.csv

.PHONY: check-spares-1-5 check-spares-1-5-variants spare-list-1-5 check-spare-list-1-5

check-spares-1-5:
	python3 scripts/spare_check.py --def $(SPARE_1_5_LAYOUT)/final.def --netlist $(SPARE_1_5_LAYOUT)/final.v \
	  --lef $(SPARE_LEFS) --used $(SPARE_1_5_USED)

# spare_variant_1_5 NAME SCRIPT FAULT OPTIONS: the check on the copy that the
# case script writes with its options, which must fail and name FAULT
define spare_variant_1_5
	python3 tests/cases/$(2).py --def $(SPARE_1_5_LAYOUT)/final.def --netlist $(SPARE_1_5_LAYOUT)/final.v \
	  --output $(SPARE_1_5_CASES_DIR)/$(1) $(4)
	! python3 scripts/spare_check.py --def $(SPARE_1_5_CASES_DIR)/$(1)/final.def \
	  --netlist $(SPARE_1_5_CASES_DIR)/$(1)/final.v --lef $(SPARE_LEFS) --used $(SPARE_1_5_USED) \
	  > $(SPARE_1_5_CASES_DIR)/$(1).log 2>&1
	grep -F '$(3)' $(SPARE_1_5_CASES_DIR)/$(1).log
endef

check-spares-1-5-variants:
	$(call spare_variant_1_5,spare_taken_on_tie,spare_taken_on_tie,FAIL s13: spare_s13_ao22_0 is taken for event_03 and has no input off the ties,)
	$(call spare_variant_1_5,spare_taken_input_on_tie,spare_taken_on_tie,FAIL s13: spare_s13_nand2_0 B cannot change its output,--instance spare_s13_nand2_0 --pin A)
	$(call spare_variant_1_5,spare_taken_flop_on_tie,spare_taken_on_tie,FAIL s13: spare_s13_sdfh_0 is taken for count_stop and D is on the tie,--instance spare_s13_sdfh_0)
	$(call spare_variant_1_5,spare_free_input_on_signal,spare_input_on_signal,FAIL s13: spare_s13_oai22_0 A1 is on net,--instance spare_s13_oai22_0 --pin A1)

spare-list-1-5:
	python3 scripts/spare_list.py --def $(SPARE_1_5_LAYOUT)/final.def --netlist $(SPARE_1_5_LAYOUT)/final.v \
	  --lef $(SPARE_LEFS) --used $(SPARE_1_5_USED) --output $(SPARE_1_5_LIST)

# The rows are compared without the generator's header, which names the
# layout that it read, so that a later layout can be held to the same list.
check-spare-list-1-5:
	@mkdir -p $(SPARE_1_5_CASES_DIR)
	python3 scripts/spare_list.py --def $(SPARE_1_5_LAYOUT)/final.def --netlist $(SPARE_1_5_LAYOUT)/final.v \
	  --lef $(SPARE_LEFS) --used $(SPARE_1_5_USED) --output $(SPARE_1_5_CASES_DIR)/spare_list.csv
	grep -v '^#' $(SPARE_1_5_LIST) > $(SPARE_1_5_CASES_DIR)/committed_rows.csv
	grep -v '^#' $(SPARE_1_5_CASES_DIR)/spare_list.csv > $(SPARE_1_5_CASES_DIR)/layout_rows.csv
	diff $(SPARE_1_5_CASES_DIR)/committed_rows.csv $(SPARE_1_5_CASES_DIR)/layout_rows.csv

# envelope of release 1.5 with the classes of its change, and the cost of each
# taken gate on the changed layout against it, both on the sign-off
# parasitics; the committed tables must be the ones that the layout gives
ENVELOPE_1_5_SIGNOFF ?= $(BUILD)/signoff/balta_ibuf_1g2_eco2
ENVELOPE_1_5_TABLE := doc/spare_envelope_1_5.rst
ENVELOPE_1_5_DIR ?= $(BUILD)/g12e/envelope
SPARE_COSTS_1_5 := doc/spare_costs_1_5.rst

.PHONY: spare-envelope-1-5 check-spare-envelope-1-5 spare-costs-1-5 check-spare-costs-1-5

# spare_timing_1_5 SCRIPT NAME: the script on release 1.5's layout at SS,
# with its report and log in the envelope folder
define spare_timing_1_5
	@mkdir -p $(ENVELOPE_1_5_DIR)
	GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SPARE_1_5_LAYOUT)/final.def \
	  CHECK_SPEF=$(ENVELOPE_1_5_SIGNOFF)/parasitics/SS.spef CHECK_LIBERTY_ROOT=$(ENVELOPE_1_5_SIGNOFF)/liberty \
	  CHECK_MODE=func CHECK_CORNER=ss CHECK_CHANGE_CLASSES=1 SPARE_USED=$(SPARE_1_5_USED) \
	  ENVELOPE_TABLE=$(ENVELOPE_1_5_TABLE) REPORT_FILE=$(ENVELOPE_1_5_DIR)/$(2).rst \
	  timeout $(CHECK_TIMEOUT) $(TIMING_TOOL) -exit -no_splash -threads $(CHECK_THREADS) $(1) \
	  > $(ENVELOPE_1_5_DIR)/$(2).log 2>&1 || { tail -20 $(ENVELOPE_1_5_DIR)/$(2).log; exit 1; }
	grep -v '^\[' $(ENVELOPE_1_5_DIR)/$(2).log | tail -30
	[ "$$(tail -1 $(ENVELOPE_1_5_DIR)/$(2).log)" = PASS ]
endef

spare-envelope-1-5:
	$(call spare_timing_1_5,scripts/spare_envelope.tcl,spare_envelope_1_5)

check-spare-envelope-1-5: spare-envelope-1-5
	diff $(ENVELOPE_1_5_TABLE) $(ENVELOPE_1_5_DIR)/spare_envelope_1_5.rst

spare-costs-1-5:
	$(call spare_timing_1_5,scripts/spare_costs.tcl,spare_costs_1_5)

check-spare-costs-1-5: spare-costs-1-5
	diff $(SPARE_COSTS_1_5) $(ENVELOPE_1_5_DIR)/spare_costs_1_5.rst

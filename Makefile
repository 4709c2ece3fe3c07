TOP := balta_ibuf
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all ci signoff signoff-release-1-2 clean ir-bumps check-lef-pins

all: gds

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/checks.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk
include tools/spare.mk

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

# release 1.2's release run: release 1.1 rebuilt, the change, both signed off
signoff-release-1-2:
	bash scripts/signoff_1_2.sh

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

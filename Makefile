TOP := balta_ibuf
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all ci signoff clean ir-bumps

all: gds

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/checks.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

# static drop with each supply fed at bumps of 16 um on a 50 um grid per net
# instead of along its M9 pins: the sign-off command's ir check on a copy of
# the configuration with power sources at the bumps
IR_BUMPS_DIR := $(BUILD)/ir_bumps
ir-bumps:
	@mkdir -p $(IR_BUMPS_DIR)
	python3 scripts/bump_sources.py --def $(BUILD)/pnr/final.def --config signoff/$(TOP).toml \
	  --output $(IR_BUMPS_DIR)/$(TOP).toml
	signoff run $(IR_BUMPS_DIR)/$(TOP).toml --only ir -j $(THREADS) --out $(IR_BUMPS_DIR)/run


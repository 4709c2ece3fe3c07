TOP := balta_ibuf
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all ci signoff clean

all: gds

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/checks.mk
include tools/views.mk

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

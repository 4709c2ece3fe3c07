TOP := balta_ibuf
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: all bench synth floorplan place signoff-early check-floorplan clean

all: place

include tools/synth.mk
include tools/pnr.mk
-include tools/route.mk
-include tools/checks.mk

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
TIMING_TOOL := openroad
SIMULATOR := poppy

CLOCK_DEF ?= $(BUILD)/pnr/final.def
HOLD_DEF ?= $(BUILD)/pnr/final.def
SHARES_DEF ?= $(BUILD)/pnr/final.def
XCHECK_NETLIST ?= $(BUILD)/synth/$(TOP).v
SCAN_NETLIST ?= $(BUILD)/pnr/final.v
SCAN_REFERENCE ?= $(SCAN_NETLIST)
# folder with SS.spef and FF.spef as sign-off extracts them, or empty for estimated parasitics
CHECK_PARASITICS ?=
# instance patterns whose clock latency the clock report names
CHECK_NAMED_SINKS ?=
DESIGN_JSON ?= design.json

CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS := $(wildcard rtl/macros/*.sv)
CHECK_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

design_field = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print($(1))")
XCHECK_RTL = $(call design_field,' '.join(d['files']))
XCHECK_BENCH = $(call design_field,' '.join(d['bench']['files']))
XCHECK_TOP = $(call design_field,d['bench']['top'])
XCHECK_TIMESCALE = $(call design_field,d['bench'].get('timescale') or '1ns/1ps')
XCHECK_PERIOD = $(call design_field,d['clocks'][0]['period_ns'])
XCHECK_INCLUDES = $(call design_field,' '.join('-I ' + path for path in d['inc'] + d['bench']['inc']))

SIMULATE := timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim --threads 1 --build-threads $(CHECK_THREADS)

.PHONY: clock-report hold-macro cell-shares xcheck scan-shift

# timing_corners SCRIPT LAYOUT NAME: the script in one session a corner, both
# corners always run, and the target fails unless each ends on PASS
define timing_corners
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in ss ff; do \
	  spef=$(if $(CHECK_PARASITICS),$(CHECK_PARASITICS)/$$(echo $$corner | tr a-z A-Z).spef); \
	  log=$(CHECKS_DIR)/$(3)_$$corner.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(2) CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	  CHECK_NAMED_SINKS='$(CHECK_NAMED_SINKS)' \
	    timeout $(CHECK_TIMEOUT) $(TIMING_TOOL) -exit -no_splash -threads $(CHECK_THREADS) $(1) > $$log 2>&1 \
	    || status=1; \
	  grep -v '^\[' $$log; \
	  [ "$$(tail -1 $$log)" = PASS ] || status=1; \
	  echo; \
	done; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi
endef

clock-report:
	$(call timing_corners,scripts/clock_report.tcl,$(CLOCK_DEF),clock_report)

hold-macro:
	$(call timing_corners,scripts/hold_macro_paths.tcl,$(HOLD_DEF),hold_macro)

cell-shares:
	@mkdir -p $(CHECKS_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SHARES_DEF) \
	  timeout $(CHECK_TIMEOUT) $(TIMING_TOOL) -exit -no_splash -threads $(CHECK_THREADS) scripts/cell_shares.tcl \
	  > $(CHECKS_DIR)/cell_shares.log 2>&1; \
	status=$$?; \
	grep -v '^\[' $(CHECKS_DIR)/cell_shares.log; \
	[ $$status = 0 ] && [ "$$(tail -1 $(CHECKS_DIR)/cell_shares.log)" = PASS ]

# cell models
# The PDK's models are read in place and written once more with all three
# thresholds, since the netlists mix them.
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

# four-state run of the testbench's xcheck test on the RTL and on a netlist,
# and any other runs of XCHECK_TESTS on both
# A run passes only when the simulator ends without error and the last line
# of its log is the testbench's pass line.
XCHECK_TESTS ?= xcheck
# options of the netlist runs, such as a random two-state start of the block
XCHECK_NETLIST_OPTIONS ?=

xcheck: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/xcheck
	@status=0; \
	[ -n "$(XCHECK_RTL)" ] && [ -n "$(XCHECK_BENCH)" ] || { echo "FAIL design       no files read from design.json"; status=1; }; \
	[ -f "$(XCHECK_NETLIST)" ] || { echo "FAIL netlist      $(XCHECK_NETLIST) does not exist"; status=1; }; \
	for test in $(XCHECK_TESTS); do \
	  for run in rtl netlist; do \
	    [ $$status = 0 ] || break 2; \
	    log=$(CHECKS_DIR)/xcheck/$${test}_$$run.log; \
	    if [ $$run = rtl ]; then design="$(XCHECK_RTL)"; options=; \
	    else design="$(XCHECK_NETLIST)"; options="-nospecify $(XCHECK_NETLIST_OPTIONS)"; fi; \
	    $(SIMULATE) --cache $(CHECKS_DIR)/xcheck/cache --timescale $(XCHECK_TIMESCALE) $$options $(XCHECK_INCLUDES) \
	      --top $(XCHECK_TOP) -v $(CELL_MODELS) $$design $(MACRO_MODELS) $(XCHECK_BENCH) \
	      +test=$$test +period_ns=$(XCHECK_PERIOD) > $$log 2>&1; \
	    code=$$?; \
	    if [ $$test = xcheck ]; then what="no unknown control output after reset"; \
	    else what="+test=$$test at $(XCHECK_PERIOD) ns"; fi; \
	    if [ $$code = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	      printf '%s %-20s %s\n' PASS "$$test $$run" "$$what"; \
	    else \
	      printf '%s %-20s %s\n' FAIL "$$test $$run" "exit $$code, last line: $$(tail -1 $$log)"; \
	      grep -m 3 '^ERROR\|error' $$log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# scan shift through every chain
# The chains are traced in SCAN_REFERENCE and shifted in SCAN_NETLIST, which
# are the same file unless a netlist is held against another's chains.
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan
	@rm -f $(CHECKS_DIR)/scan/scan_chains.svh
	@python3 scripts/scan_chains.py --netlist $(SCAN_REFERENCE) --lef $(CHECK_LEFS) \
	  --table $(CHECKS_DIR)/scan/chains.json --include $(CHECKS_DIR)/scan/scan_chains.svh
	@[ -f "$(SCAN_NETLIST)" ] || { echo "FAIL netlist        $(SCAN_NETLIST) does not exist"; echo FAIL; exit 1; }
	@log=$(CHECKS_DIR)/scan/shift.log; \
	$(SIMULATE) --cache $(CHECKS_DIR)/scan/cache -nospecify -I $(CHECKS_DIR)/scan --top scan_shift_tb \
	  -v $(CELL_MODELS) $(SCAN_NETLIST) $(MACRO_MODELS) tests/scan_shift_tb.sv > $$log 2>&1; \
	code=$$?; \
	grep '^PASS\|^FAIL' $$log; \
	if [ $$code = 0 ] && [ "$$(tail -1 $$log)" = PASS ]; then exit 0; fi; \
	[ $$code = 0 ] || { echo "FAIL simulation     exit $$code"; tail -5 $$log; }; \
	[ $$code = 0 ] && [ "$$(tail -1 $$log)" = FAIL ] || echo FAIL; \
	exit 1

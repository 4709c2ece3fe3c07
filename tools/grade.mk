# The 1.2 GHz grade (release 1.3): release 1.2's function built again for an
# 833 ps core clock, in a build folder of its own. Its sources are the RTL,
# bench and model with release 1.2's patch and then grade/*.patch applied; the
# layout runs the same stage scripts with constraints/*_1g2.sdc and
# flow/settings_1g2.tcl read over flow/settings.tcl, in a make of its own.
GRADE_DIR := $(BUILD)/g12
GRADE_SRC := $(GRADE_DIR)/src
GRADE_CASES := $(GRADE_DIR)/cases
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(shell cat rtl/files.f 2>/dev/null))
GRADE_SETTINGS_FILE := flow/settings_1g2.tcl
GRADE_SIGNOFF := signoff/balta_ibuf_1g2.toml

# the make of the grade: every rule of the project on the grade's folder
GRADE_MAKE = GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) \
  RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_SDC=constraints/func_1g2.sdc PNR_SDC=constraints/func_1g2.sdc \
  GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) SDC_SUFFIX=_1g2 DESIGN_JSON=grade/design.json \
  CHECK_VIEWS_CONFIG=$(GRADE_SIGNOFF) THREADS=$(THREADS)

.PHONY: grade-source

grade-source: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied: $(ECO_PATCH) $(GRADE_PATCHES) $(RTL_FILES) $(wildcard tb/* model/* rtl/macros/*) $(ECO_FAULTS)
	$(call patched_copy,$(GRADE_SRC),$(GRADE_CASES),$(ECO_PATCH) $(GRADE_PATCHES))

# make grade-TARGET runs TARGET in the make of the grade, for example
# grade-synth, grade-place, grade-gds, grade-check-floorplan or grade-views
grade-%: $(GRADE_SRC)/applied
	$(GRADE_MAKE) $*

# rtl_proof DIR GOLDEN_FILES CANDIDATE_FILES EXPECT: the candidate RTL proved
# against the golden RTL in DIR, with registers paired by name
# The golden is the word-level reference. The candidate goes in as one-bit
# gates, because the checker reads no word-level cells there. scan_en stays
# free, since it is an input of both.
define rtl_proof
	rm -rf $(1)
	mkdir -p $(1)/golden $(1)/candidate
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --findings $(1)/golden/ref.findings \
	  -o $(1)/golden/ref.v $(2) > $(1)/golden/ref.log 2>&1 || { tail -20 $(1)/golden/ref.log; exit 1; }
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --findings $(1)/candidate/ref.findings \
	  -o $(1)/candidate/ref.v $(3) > $(1)/candidate/ref.log 2>&1 || { tail -20 $(1)/candidate/ref.log; exit 1; }
	TOP=$(TOP) THREADS=$(THREADS) GATES_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" GATES_OUTPUT=$(1)/candidate/design.gates.v \
	  gatesyn tools/rtl_gates.tcl $(3) > $(1)/candidate/gates.log 2>&1 || { tail -20 $(1)/candidate/gates.log; exit 1; }
	[ -s $(1)/candidate/design.gates.v ] || { echo "FAIL gates      $(1)/candidate/design.gates.v was not written"; exit 1; }
	python3 tools/rtl_proof.py registers $(1)/golden/ref.v $(1)/candidate/ref.v
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/golden/ref.findings; then \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/golden/ref.findings; echo dont_care > $(1)/golden_x; \
	else echo free > $(1)/golden_x; fi
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['golden/ref.v', 'golden/ref.v.boxes']" \
	  "  - ['candidate/design.gates.v', 'candidate/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "registers: paired" \
	  "mode: strict" \
	  "golden_x: $$(cat $(1)/golden_x)" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['core_clk', 'apb_clk']" \
	  "control_rule: off" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.status; }
	python3 tools/rtl_proof.py verdict $(1) --expect $(4)
endef

# release 1.2's RTL against the grade's, register by register
GRADE_EQ_DIR ?= $(GRADE_DIR)/rtl_eq

.PHONY: grade-rtl-equivalence grade-rtl-equivalence-variant

grade-rtl-equivalence: $(ECO_SRC)/applied $(GRADE_SRC)/applied
	$(call rtl_proof,$(GRADE_EQ_DIR),$(ECO_RTL_FILES),$(GRADE_RTL_FILES),equal)

# the same proof on a copy of the grade's sources with a register's next state
# changed, which must end in a difference at that register or its port
GRADE_VARIANT_DIR ?= $(GRADE_DIR)/rtl_eq_variant
GRADE_VARIANT_SRC := $(GRADE_VARIANT_DIR)/src
GRADE_VARIANT_RTL_FILES := $(addprefix $(GRADE_VARIANT_SRC)/,$(shell cat rtl/files.f 2>/dev/null))
GRADE_VARIANT_PATCH := tests/cases/grade_next_state_variant.patch
GRADE_VARIANT_POINTS := u_apb_slave.pslverr apb_pslverr

$(GRADE_VARIANT_SRC)/applied: $(GRADE_SRC)/applied $(GRADE_VARIANT_PATCH)
	rm -rf $(GRADE_VARIANT_SRC)
	mkdir -p $(GRADE_VARIANT_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_VARIANT_SRC)/
	patch -s -p1 -d $(GRADE_VARIANT_SRC) < $(GRADE_VARIANT_PATCH)
	touch $@

grade-rtl-equivalence-variant: $(ECO_SRC)/applied $(GRADE_VARIANT_SRC)/applied
	$(call rtl_proof,$(GRADE_VARIANT_DIR)/proof,$(ECO_RTL_FILES),$(GRADE_VARIANT_RTL_FILES),different --at $(GRADE_VARIANT_POINTS))

# reset runs on the grade's routed netlist at its clock
# The four-state runs start from x and fail where the cells lose a value that
# the RTL keeps through equal arms (synthesis note FLOW-064), so the runs that
# judge the reset start the block from random two-state values, one run a seed.
GRADE_RESET_TESTS := reset_core reset_apb
GRADE_RESET_SEEDS := 1 2 3

# reset_runs MAKE DIR and reset_four_state MAKE DIR: the runs on the routed
# netlist of the layout that the make builds in DIR
define reset_runs
	for seed in $(GRADE_RESET_SEEDS); do \
	  $(1) xcheck XCHECK_NETLIST=$(2)/pnr/final.v XCHECK_TESTS="$(GRADE_RESET_TESTS)" \
	    XCHECK_NETLIST_OPTIONS="--two-state=random:$$seed --two-state-module $(TOP)" \
	    CHECKS_DIR=$(2)/checks/reset_seed_$$seed || exit 1; \
	done
endef

# Each test runs on its own, so that one that fails does not keep the other
# from running.
RESET_FOUR_STATE_TESTS ?= $(GRADE_RESET_TESTS)
define reset_four_state
	status=0; \
	for test in $(RESET_FOUR_STATE_TESTS); do \
	  $(1) xcheck XCHECK_NETLIST=$(2)/pnr/final.v XCHECK_TESTS=$$test \
	    CHECKS_DIR=$(2)/checks/four_state_$$test || status=1; \
	done; \
	exit $$status
endef

.PHONY: grade-reset-runs grade-reset-four-state

grade-reset-runs: $(GRADE_SRC)/applied
	$(call reset_runs,$(GRADE_MAKE),$(GRADE_DIR))

grade-reset-four-state: $(GRADE_SRC)/applied
	$(call reset_four_state,$(GRADE_MAKE),$(GRADE_DIR))

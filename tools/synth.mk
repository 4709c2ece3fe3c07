SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc
READ_WIDTH ?=

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
CELL_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_32x46.lib $(LIB_DIR)/fakeregfile_64x64.lib
comma := ,

.PHONY: equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(wildcard rtl/files.f) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) READ_WIDTH=$(READ_WIDTH) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|Warning" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/vt.rpt

# equivalence of EQ_NETLIST (the synthesized one by default) with the RTL
# Where the RTL leaves values open (x, undriven nets, full or parallel cases), the
# netlist may take any value there, so the job then takes golden_x: dont_care.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR := $(SYNTH_DIR)/eq
EQ_WALL_S ?= 3600

equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/ref.findings -o $(EQ_DIR)/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(EQ_NETLIST) $(TOP) scan_out > $(EQ_DIR)/net.v
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/ref.findings; then \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/ref.findings; echo dont_care > $(EQ_DIR)/golden_x; \
	else echo free > $(EQ_DIR)/golden_x; fi
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['eq/ref.v', 'eq/ref.v.boxes']" \
	  "  - ['eq/net.v', 'eq/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$(cat $(EQ_DIR)/golden_x)" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'apb_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['stages']" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "threads: $(THREADS)" \
	  "report_json: 'eq/report.json'" \
	  "log_file: 'eq/eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(SYNTH_DIR))" && eqcheck --config eq/job.yaml > eq/eqcheck.out 2>&1; \
	  status=$$?; tail -3 eq/eqcheck.out; exit $$status

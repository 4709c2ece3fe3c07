ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCH := eco/full_read.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell cat rtl/files.f 2>/dev/null))
ECO_CASES := $(ECO_DIR)/cases
ECO_FAULTS := $(wildcard tests/cases/review_pr1_*.patch tests/cases/clock_gate_*.patch tests/cases/eco_*.patch)

CHANGE_INPUTS := $(PNR_DIR)/final.odb $(FLOW_SETTINGS) flow/eco_full_read.tcl flow/eco_queries.tcl \
  flow/stage_reports.tcl $(PNR_SDC) tools/eco.mk
ECO_ENV = $(PNR_ENV) RESULTS_DIR=$(ECO_PNR_DIR) ECO_START=$(PNR_DIR)/final.odb

.PHONY: eco-source eco-synth eco-layout eco-gds eco-variants eco-equivalence eco-picture

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v
eco-layout: $(ECO_PNR_DIR)/final.odb
eco-gds: $(ECO_PNR_DIR)/final.gds

# patched_copy SRC CASES PATCHES [FAULTS]: the RTL, bench and model copied to
# SRC with the patches applied in order, and the planted faults (with a
# release's own FAULTS) retargeted to the copy
define patched_copy
	rm -rf $(1) $(2)
	mkdir -p $(1) $(2)
	cp -r rtl tb model $(1)/
	for patch in $(3); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	for case in $(ECO_FAULTS) $(4); do \
	  sed -e 's#^\(---\|+++\) \([ab]\)/\(rtl\|tb\|model\)/#\1 \2/$(1)/\3/#' $$case > $(2)/$$(basename $$case); \
	done
	touch $@
endef

# the patched copy of the RTL, bench and model, and the planted faults
# retargeted to it
$(ECO_SRC)/applied: $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/* model/* rtl/macros/*) $(ECO_FAULTS)
	$(call patched_copy,$(ECO_SRC),$(ECO_CASES),$(ECO_PATCH))

# synthesis of the patched copy, by the synthesis rule in a make of its own
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $@ SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

# the change on release 1.1's routed database
$(ECO_PNR_DIR)/final.stamp: $(CHANGE_INPUTS) FORCE
	$(call content_stamp,$(CHANGE_INPUTS))

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/final.stamp
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR_TOOL) -exit -threads $(THREADS) -log $(ECO_PNR_DIR)/eco.log flow/eco_full_read.tcl > /dev/null \
	  || { grep -h "^FAIL\|eco:" $(ECO_PNR_DIR)/eco.log; tail -5 $(ECO_PNR_DIR)/eco.log; rm -f $@; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_PNR_DIR)/eco.time
	@grep -h "joins scan chain\|placed core_clk\|read-enable ORs" $(ECO_PNR_DIR)/eco.log
	@head -4 $(ECO_PNR_DIR)/eco_changes.rpt
	@head -5 $(ECO_PNR_DIR)/final.rpt

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_PNR_DIR)/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty 'fakeregfile_.*' --output $@ > $(ECO_PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_PNR_DIR)/gds.log

# each variant plants one known fault and must stop the change with its message
eco-variants: $(PNR_DIR)/final.odb
	@status=0; \
	for entry in "enable_only|FAIL .* drives .*, not " "apb_chain|clocked by apb_clk, not core_clk" \
	    "clock_root|core_clk skew over"; do \
	  variant=$${entry%%|*}; message=$${entry#*|}; dir=$(ECO_DIR)/variants/$$variant; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if $(PNR_ENV) RESULTS_DIR=$$dir ECO_START=$(PNR_DIR)/final.odb ECO_VARIANT=$$variant \
	      $(PNR_TOOL) -exit -threads $(THREADS) -log $$dir/eco.log flow/eco_full_read.tcl > /dev/null 2>&1; then \
	    echo "FAIL $$variant  the change went through"; status=1; \
	  elif grep -q -- "$$message" $$dir/eco.log; then \
	    echo "PASS $$variant  stopped: $$(grep -m 1 -- "$$message" $$dir/eco.log)"; \
	  else \
	    echo "FAIL $$variant  stopped without '$$message':"; tail -3 $$dir/eco.log; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

# equivalence of the change's routed netlist with the patched RTL
eco-equivalence: $(ECO_PNR_DIR)/final.odb $(ECO_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQ_NETLIST=$(ECO_PNR_DIR)/final.v

# picture of the cells and wires that the change added
eco-picture: $(ECO_PNR_DIR)/layout_change.png

$(ECO_PNR_DIR)/layout_change.png: $(ECO_PNR_DIR)/final.odb flow/eco_picture.py flow/picture.py
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO_PNR_DIR)/final.def --lef $(GDS_LEFS) \
	  --changes $(ECO_PNR_DIR)/eco_changes.rpt --image $@ > $(ECO_PNR_DIR)/picture.log 2>&1 \
	  || { tail -5 $(ECO_PNR_DIR)/picture.log; exit 1; }
	@tail -1 $(ECO_PNR_DIR)/picture.log

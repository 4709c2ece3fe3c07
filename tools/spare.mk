# Release 1.4: the 1.2 GHz grade laid out again with spare cells, from the
# grade's sources and constraints, with flow/settings_1g2_spare.tcl read over
# the grade's settings, in a build folder and a make of its own.
SPARE_DIR := $(BUILD)/g12s
SPARE_SETTINGS_FILE := flow/settings_1g2_spare.tcl
SPARE_SIGNOFF := signoff/balta_ibuf_1g2_spare.toml

SPARE_MAKE = GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) \
  RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_SDC=constraints/func_1g2.sdc PNR_SDC=constraints/func_1g2.sdc \
  GRADE_SETTINGS=$(SPARE_SETTINGS_FILE) GRADE_BASE_SETTINGS=$(GRADE_SETTINGS_FILE) SPARE_SCRIPT="flow/spares.tcl flow/spare_regions.tcl" \
  SDC_SUFFIX=_1g2 DESIGN_JSON=grade/design.json CHECK_VIEWS_CONFIG=$(SPARE_SIGNOFF) THREADS=$(THREADS)

# make spare-TARGET runs TARGET in the make of release 1.4, for example
# spare-synth, spare-place, spare-gds or spare-views
spare-%: $(GRADE_SRC)/applied
	$(SPARE_MAKE) $*

# reset runs on release 1.4's routed netlist, as on the grade's
.PHONY: spare-reset-runs spare-reset-four-state

spare-reset-runs: $(GRADE_SRC)/applied
	$(call reset_runs,$(SPARE_MAKE),$(SPARE_DIR))

spare-reset-four-state: $(GRADE_SRC)/applied
	$(call reset_four_state,$(SPARE_MAKE),$(SPARE_DIR))

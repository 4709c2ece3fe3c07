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

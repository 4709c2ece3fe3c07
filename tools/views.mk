VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_func_$(corner).lib) \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/clock_report.txt

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# view_session NAME MODE CORNER KIND: one place-and-route session of flow/views.tcl
define view_session
	@mkdir -p $(VIEWS_DIR)
	$(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_KIND=$(4) SDC_FILE=constraints/$(2).sdc \
	  $(PNR_TOOL) -exit -threads $(THREADS) -log $(VIEWS_DIR)/$(1).log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/$(1).log; rm -f $@; exit 1; }
	@! grep -E "\[(ERROR|WARNING STA-[0-9]+)\] .*(not found|does nothing)" $(VIEWS_DIR)/$(1).log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }
	@[ -s $@ ] || { echo "$@ was not written"; exit 1; }
endef

$(VIEWS_DIR)/$(TOP)_func_%.lib: $(PNR_DIR)/final.odb flow/views.tcl constraints/func.sdc
	$(call view_session,func_liberty_$*,func,$*,liberty)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/final.odb flow/views.tcl constraints/%.sdc
	$(call view_session,$*_sdc,$*,ss,sdc)

$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/final.odb flow/views.tcl
	$(call view_session,lef,func,ss,lef)

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/$(TOP).%: $(PNR_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(PNR_DIR)/final.$* $@

# the clock report of the final layout, both corners
# The flow extracts one set of parasitics, so both corners read the same SPEF.
$(VIEWS_DIR)/clock_report.txt: $(VIEWS_DIR)/$(TOP).spef scripts/clock_report.tcl
	@mkdir -p $(VIEWS_DIR)/parasitics
	ln -sfn ../$(TOP).spef $(VIEWS_DIR)/parasitics/SS.spef
	ln -sfn ../$(TOP).spef $(VIEWS_DIR)/parasitics/FF.spef
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(PNR_DIR)/final.def CHECK_PARASITICS=$(VIEWS_DIR)/parasitics \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

VIEWS_DIR := $(BUILD)/views
# the routed database that the views are written from
VIEW_SOURCE_DIR ?= $(PNR_DIR)
# the constraints are constraints/MODE$(SDC_SUFFIX).sdc, and a grade's carry its suffix
SDC_SUFFIX ?=
VIEW_CORNERS := ss tt ff
SHIFT_VIEW_CORNERS := ss ff
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_func_$(corner).lib) \
  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib) \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/clock_report.txt

.PHONY: views check-views

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# view_session NAME MODE CORNER KIND: one place-and-route session of flow/views.tcl
define view_session
	@mkdir -p $(VIEWS_DIR)
	$(PNR_ENV) RESULTS_DIR=$(VIEW_SOURCE_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_KIND=$(4) SDC_FILE=constraints/$(2)$(SDC_SUFFIX).sdc \
	  VIEW_TIMER_TCL=tools/views_timer.tcl \
	  $(PNR_TOOL) -exit -threads $(THREADS) -log $(VIEWS_DIR)/$(1).log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/$(1).log; rm -f $@; exit 1; }
	@! grep -E "\[(ERROR|WARNING STA-[0-9]+)\] .*(not found|does nothing)" $(VIEWS_DIR)/$(1).log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }
	@[ -s $@ ] || { echo "$@ was not written"; exit 1; }
endef

$(VIEWS_DIR)/$(TOP)_func_%.lib: $(VIEW_SOURCE_DIR)/final.odb flow/views.tcl tools/views_timer.tcl constraints/func$(SDC_SUFFIX).sdc
	$(call view_session,func_liberty_$*,func,$*,liberty)

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEW_SOURCE_DIR)/final.odb flow/views.tcl tools/views_timer.tcl constraints/shift$(SDC_SUFFIX).sdc
	$(call view_session,shift_liberty_$*,shift,$*,liberty)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SOURCE_DIR)/final.odb flow/views.tcl constraints/%$(SDC_SUFFIX).sdc
	$(call view_session,$*_sdc,$*,ss,sdc)

$(VIEWS_DIR)/$(TOP).lef: $(VIEW_SOURCE_DIR)/final.odb flow/views.tcl
	$(call view_session,lef,func,ss,lef)

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_SOURCE_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/$(TOP).%: $(VIEW_SOURCE_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_SOURCE_DIR)/final.$* $@

# the clock report of the final layout, both corners
# The flow extracts one set of parasitics, so both corners read the same SPEF.
$(VIEWS_DIR)/clock_report.txt: $(VIEWS_DIR)/$(TOP).spef scripts/clock_report.tcl
	@mkdir -p $(VIEWS_DIR)/parasitics
	ln -sfn ../$(TOP).spef $(VIEWS_DIR)/parasitics/SS.spef
	ln -sfn ../$(TOP).spef $(VIEWS_DIR)/parasitics/FF.spef
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(VIEW_SOURCE_DIR)/final.def CHECK_PARASITICS=$(VIEWS_DIR)/parasitics \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# check of the views
# The LEF and Liberty views under CHECK_VIEWS_DIR are read into a parent of
# one instance and timed there against the routed block, one session for each
# role, mode and corner. The block sessions run side by side, one thread each.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_CONFIG ?= signoff/$(TOP).toml
CHECK_VIEWS ?= $(foreach corner,$(VIEW_CORNERS),func_$(corner)) $(foreach corner,$(SHIFT_VIEW_CORNERS),shift_$(corner))
CHECK_VIEWS_WORK ?= $(CHECKS_DIR)/views
CHECK_VIEWS_DEF ?= $(VIEW_SOURCE_DIR)/final.def
CHECK_VIEWS_SPEF ?= $(VIEW_SOURCE_DIR)/final.spef
CHECK_VIEWS_PARENT := $(CHECK_VIEWS_WORK)/$(TOP)_parent.v

# views_session ROLE VIEW: one timing session of scripts/check_views.tcl
define views_session
PLATFORM_DIR=$(PLATFORM_DIR) CHECK_ROLE=$(1) CHECK_MODE=$${$(2)%_*} CHECK_CORNER=$${$(2)#*_} \
  CHECK_SDC=constraints/$${$(2)%_*}$(SDC_SUFFIX).sdc CHECK_DEF=$(CHECK_VIEWS_DEF) CHECK_SPEF=$(CHECK_VIEWS_SPEF) \
  CHECK_LEF=$(CHECK_VIEWS_DIR)/$(TOP).lef CHECK_LIBERTY=$(CHECK_VIEWS_DIR)/$(TOP)_$${$(2)}.lib \
  CHECK_NETLIST=$(CHECK_VIEWS_PARENT) CHECK_LATENCY=$(CHECK_VIEWS_WORK)/$${$(2)}_block.txt \
  CHECK_OUTPUT=$(CHECK_VIEWS_WORK)/$${$(2)}_$(1).txt \
  timeout $(CHECK_TIMEOUT) $(TIMING_TOOL) -exit -no_splash -threads 1 scripts/check_views.tcl \
  > $(CHECK_VIEWS_WORK)/$${$(2)}_$(1).log 2>&1
endef

check-views:
	@rm -rf $(CHECK_VIEWS_WORK)
	@mkdir -p $(CHECK_VIEWS_WORK)
	@status=0; \
	python3 scripts/check_views.py pins --rtl rtl/$(TOP).sv --top $(TOP) --config $(CHECK_VIEWS_CONFIG) \
	  --lef $(CHECK_VIEWS_DIR)/$(TOP).lef --liberty $(foreach view,$(CHECK_VIEWS),$(CHECK_VIEWS_DIR)/$(TOP)_$(view).lib) \
	  || status=1; \
	python3 scripts/check_views.py parent --lef $(CHECK_VIEWS_DIR)/$(TOP).lef --top $(TOP) \
	  --output $(CHECK_VIEWS_PARENT) || status=1; \
	echo; \
	jobs=; \
	for view in $(CHECK_VIEWS); do \
	  { $(call views_session,block,view) && $(call views_session,parent,view); } & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for view in $(CHECK_VIEWS); do \
	  for role in block parent; do \
	    log=$(CHECK_VIEWS_WORK)/$${view}_$$role.log; \
	    [ -f $$log ] && [ "$$(tail -1 $$log)" = "wrote $(CHECK_VIEWS_WORK)/$${view}_$$role.txt" ] \
	      || { echo "FAIL $$view $$role session, last lines of $$log:"; tail -3 $$log 2>/dev/null; status=1; }; \
	  done; \
	done; \
	python3 scripts/check_views.py compare --work $(CHECK_VIEWS_WORK) --views $(CHECK_VIEWS) || status=1; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

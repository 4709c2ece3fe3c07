PYTHON_EXE ?= python3

CTS_INPUTS := $(PNR_DIR)/2_place.odb $(FLOW_SETTINGS) flow/cts.tcl flow/stage_reports.tcl $(PNR_SDC) tools/route.mk
ROUTE_INPUTS := $(PNR_DIR)/3_cts.odb $(FLOW_SETTINGS) flow/route.tcl flow/stage_reports.tcl $(PNR_SDC) tools/route.mk
ECO_INPUTS := $(PNR_DIR)/4_route.odb $(FLOW_SETTINGS) flow/eco.tcl flow/stage_reports.tcl $(PNR_SDC) tools/route.mk
FINISH_INPUTS := $(PNR_DIR)/5_eco.odb $(FLOW_SETTINGS) flow/finish.tcl flow/stage_reports.tcl $(PNR_SDC) tools/route.mk

GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route eco finish gds

cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
eco: $(PNR_DIR)/5_eco.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/3_cts.stamp: $(CTS_INPUTS) FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(PNR_DIR)/4_route.stamp: $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(PNR_DIR)/5_eco.stamp: $(ECO_INPUTS) FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(PNR_DIR)/final.stamp: $(FINISH_INPUTS) FORCE
	$(call content_stamp,$(FINISH_INPUTS))

# run_stage NAME SCRIPT: one session of the place-and-route tool, timed
define run_stage
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR_TOOL) -exit -threads $(THREADS) -log $(PNR_DIR)/$(1).log $(2) > /dev/null \
	  || { tail -20 $(PNR_DIR)/$(1).log; rm -f $@; exit 1; }; \
	! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(PNR_DIR)/$(1).log \
	  || { echo "a constraint matches nothing"; rm -f $@; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/$(1).time
endef

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.stamp
	$(call run_stage,3_cts,flow/cts.tcl)
	@head -5 $(PNR_DIR)/3_cts.rpt

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/4_route.stamp
	$(call run_stage,4_route,flow/route.tcl)
	@grep -h "GRT-9010\|Total  \|DRT-9910\|violations are left" $(PNR_DIR)/4_route.log || true
	@head -5 $(PNR_DIR)/4_route.rpt

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_eco.stamp
	$(call run_stage,5_eco,flow/eco.tcl)
	@head -5 $(PNR_DIR)/5_eco.rpt

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.stamp
	$(call run_stage,final,flow/finish.tcl)
	@head -5 $(PNR_DIR)/final.rpt

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(PNR_DIR)/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty 'fakeregfile_.*' --output $@ > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(PNR_DIR)/gds.log

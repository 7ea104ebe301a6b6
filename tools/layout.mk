# Layout stages through the stock flow, run by laypnr. Each stage keeps its database in
# build/layout/results/asap7/kvsched/$(LAYOUT_VARIANT), and a call redoes only the stages whose inputs changed.
LAYOUT_NETLIST ?= build/synth/kvsched.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_VARIANT ?= base
LAYOUT_HOME := $(abspath build/layout)
LAYOUT_RESULTS := $(LAYOUT_HOME)/results/asap7/kvsched/$(LAYOUT_VARIANT)
LAYOUT_LOGS := $(LAYOUT_HOME)/logs/asap7/kvsched/$(LAYOUT_VARIANT)
LAYOUT_THREADS := 4

# The netlist comes from synthesis: the flow takes a copy as its own synthesis result, and -o keeps it from
# synthesizing again.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_HOME) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  POST_CTS_TCL=$(abspath tools/post_cts.tcl) POST_DETAIL_ROUTE_TCL=$(abspath tools/route_eco.tcl) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-inputs floorplan place layout-timing layout-ci layout-route-estimate layout-picture check-floorplan check-floorplan-bad

# Since -o hides the copies' dates from the flow, a copy whose content changed removes every later database.
layout-inputs:
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	@cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || \
	  (cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v && find $(LAYOUT_RESULTS) -name '[1-6]_*' ! -name '1_2_yosys.*' -delete)
	@cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc || \
	  (cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc && find $(LAYOUT_RESULTS) -name '[1-6]_*' ! -name '1_2_yosys.*' -delete)

floorplan: layout-inputs
	$(LAYOUT_FLOW) floorplan

place: layout-inputs
	$(LAYOUT_FLOW) place

# placed timing at SS, ideal clocks
layout-timing:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_timing.tcl) RUN_LOG_NAME_STEM=3_timing \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_SDC=$(LAYOUT_RESULTS)/3_place.sdc \
	  LAYOUT_ENDPOINTS=$(LAYOUT_LOGS)/3_endpoints.rpt
	python3 scripts/slack_groups.py $(LAYOUT_LOGS)/3_endpoints.rpt | head -40

# placed DEF, for the floorplan check and the early sign-off
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef

$(LAYOUT_RESULTS)/3_place.def $(LAYOUT_RESULTS)/3_place.v &: $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def LAYOUT_VERILOG=$(LAYOUT_RESULTS)/3_place.v \
	  /usr/local/bin/laypnr -exit -no_init flow/export_def.tcl > $(LAYOUT_LOGS)/3_place_def.log 2>&1

check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$< CHECK_CONFIG=flow/config.mk CHECK_PINS=pins \
	  /usr/local/bin/laypnr -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check_floorplan' $(LAYOUT_LOGS)/check_floorplan.log; exit $$status

# the check on its bad input, which must fail
check-floorplan-bad:
	@mkdir -p $(LAYOUT_HOME)
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=tests/cases/check_floorplan_bad.def CHECK_CONFIG=flow/config.mk CHECK_PINS=pins \
	  /usr/local/bin/laypnr -exit -no_init scripts/check_floorplan.tcl > $(LAYOUT_HOME)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep '^check_floorplan' $(LAYOUT_HOME)/check_floorplan_bad.log; test $$status -ne 0

# CI: the flow through placement, held to its constraints, macros and supplies, with the DEF for the early
# sign-off and the floorplan check
layout-ci: place
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/place_check.tcl) RUN_LOG_NAME_STEM=3_place_check \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_SDC=$(abspath $(LAYOUT_SDC))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan

# global route estimate of the placed design, with the congestion of the macro row
layout-route-estimate:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/route_estimate.tcl) RUN_LOG_NAME_STEM=3_route_estimate \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb

# picture of the placed design
layout-picture: $(LAYOUT_RESULTS)/3_place.def
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_HOME)/$(LAYOUT_VARIANT)_placement.png \
	  PICTURE_HEIGHT=700.0 QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1

# the committed picture, reduced to 16 colours to stay small
runs/placement.png: $(LAYOUT_RESULTS)/3_place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-picture
	magick $(LAYOUT_HOME)/$(LAYOUT_VARIANT)_placement.png -resize 900x -colors 16 $@

# the committed picture of the final layout, drawn the same way from its DEF
runs/layout.png: $(LAYOUT_RESULTS)/6_final.def
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(LAYOUT_HOME)/$(LAYOUT_VARIANT)_layout.png \
	  PICTURE_HEIGHT=700.0 QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture_final.log 2>&1
	magick $(LAYOUT_HOME)/$(LAYOUT_VARIANT)_layout.png -resize 900x -colors 16 $@

# Clock tree, routing and finishing, timed at the three corners of flow/config.mk. Each stage saves its database,
# and a call starts again from the first stage whose script or input changed.
LAYOUT_LATE_FLOW = $(LAYOUT_FLOW) LAYOUT_CORNERS=all

.PHONY: cts route-global route finish gds clock-report clock-report-bad select-loop

cts: place
	$(LAYOUT_LATE_FLOW) cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_STAGE=4_cts

# global route with its repair; detailed routing starts only by its own rule, once overflow and timing are read
route-global: cts
	$(LAYOUT_LATE_FLOW) grt

route: route-global
	$(LAYOUT_LATE_FLOW) route

finish: route
	$(LAYOUT_LATE_FLOW) finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_STAGE=6_final

gds: finish

# Clock skew and insertion delay at the registers and macros of one stage's database: the tree (4_cts) on placement
# estimates, the final layout (6_final) on its extracted parasitics.
CLOCK_STAGE ?= 4_cts
CLOCK_PARASITICS = $(if $(filter 6_final,$(CLOCK_STAGE)),$(LAYOUT_RESULTS)/6_final.spef,placement)

clock-report:
	$(LAYOUT_LATE_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock \
	  CLOCK_ODB=$(LAYOUT_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SDC=$(abspath $(LAYOUT_SDC)) \
	  CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_REPORT=$(LAYOUT_LOGS)/$(CLOCK_STAGE)_clock.rpt

# Setup slack of the select loop on the final layout and its SPEF (a report, scripts/select_loop.tcl).
select-loop:
	$(LAYOUT_LATE_FLOW) run RUN_SCRIPT=$(abspath scripts/select_loop.tcl) RUN_LOG_NAME_STEM=6_select_loop \
	  LOOP_ODB=$(LAYOUT_RESULTS)/6_final.odb LOOP_SDC=$(abspath constraints/func.sdc) \
	  LOOP_SPEF=$(LAYOUT_RESULTS)/6_final.spef

# the report on its bad input, which must fail
clock-report-bad:
	! $(LAYOUT_LATE_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_bad \
	  CLOCK_NETLIST=$(abspath tests/cases/clock_report_bad.v) CLOCK_TOP=clock_report_bad \
	  CLOCK_SDC=$(abspath tests/cases/clock_report_bad.sdc) CLOCK_PARASITICS=placement \
	  CLOCK_REPORT=$(LAYOUT_LOGS)/clock_report_bad.rpt

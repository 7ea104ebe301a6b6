export DESIGN_NAME = kvsched
export DESIGN_NICKNAME = kvsched
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY := $(abspath $(FLOW_DIR)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPOSITORY)/build/synth/kvsched.v
export SDC_FILE ?= $(REPOSITORY)/constraints/func.sdc

# libraries
# LVT comes first, so it gives the flops and clock buffers, and SLVT serves the paths that need it. Setup is
# judged at SS.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Flops without a scan twin stay out, so that every flop can be swapped for SDFH. The platform sets this list
# after the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# floorplan
# The outline is fixed since the RTL freeze: core 216.00 x 108.00 um inside a margin of eight rows. floorplan.tcl
# still prints the outline that the netlist's area would give; the macro row, the pins and the scan swap follow.
export DIE_AREA = 0 0 220.320 112.320
export CORE_AREA = 2.160 2.160 218.160 110.160
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_DIR = $(REPOSITORY)/pins
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
# Signals stay on M2 to M7; M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# A changed hook script redoes its stage and those after it.
STAGE_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_DIR)/pins.tcl $(wildcard $(REPOSITORY)/pins/*.txt)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/scan_stitch.tcl

# clock tree
# From the tree on, setup is repaired at SS and hold at FF, with TT timed beside them, and hold keeps a margin of
# 5 ps for the routed wires; the repair after routing restores it. A margin of 10 ps took 880 more hold buffers and
# 0.3 points of utilization (runs/closure.rst). Placement above keeps its single SS corner and no hold margin, so
# these are switched on only by the make rules of the tree, routing and finishing.
ifeq ($(LAYOUT_CORNERS),all)
export CORNERS = slow fast typical
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 5

# From the tree on, repair may also take the LVT hold buffers HB1xp67 to HB4xp67, which the platform's *xp* pattern
# bars with the fractional drives. They give 10 to 29 ps at FF in 0.058 to 0.102 um2, two to three times the delay
# of a BUFx2 for its area, and took the final utilization 0.9 points lower (runs/utilization.rst). Every other
# fractional drive stays barred.
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
FRACTIONAL_CELLS := $(shell sed -n 's/^MACRO \(.*xp.*_ASAP7_75t_[A-Z]*\) *$$/\1/p' \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)
override export DONT_USE_CELLS := $(filter-out *xp*_ASAP7*,$(DONT_USE_CELLS)) $(filter-out $(HOLD_BUFFER_CELLS),$(FRACTIONAL_CELLS))
endif

# The tree builder trades skew for timing unless it is bounded. The macros' clock pins join the tree after it is
# built, at a point that clocks them MACRO_CLOCK_ADVANCE ps ahead of the flops at FF.
# Left to fill its leaves as it likes, the builder clocked the 12,236 registers of run 43's netlist through 433
# leaves and eight levels, 40 ps later than the 540 leaves and six levels of the second, which moved every port
# budget later. Leaves of at most 32 registers keep it at seven (runs/release_1_1_closure.rst).
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -sink_clustering_size 32
export MACRO_CLOCK_ADVANCE = 60
# A late gate's margin covers the kit update as well: the ECO delays a gate's clock only by sizing the buffers that
# this step put there, and a gate that took none at 25 ps kept the ECO of run 87 at -9.6 ps (runs/release_1_3.rst).
export GATE_SKEW_MARGIN = 40
export GATE_SKEW_BUFFERS = 3

# Port budgets follow the tree, so the constraints are read again after it (under a name of their own, since the
# flow unsets SDC_FILE by then) and timing is repaired in the hook. The make include of the layout tool may wrap
# this hook and the one after detailed routing with settings and repairs of that tool (tools/README.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)

# routing
# Global route's own repair is left out. Its setup repair changed no cell, and its hold repair on global-route
# estimates padded 1,489 buffers where the repair on the routed database met the same margin with 231
# (runs/utilization.rst).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_report.tcl

# Mode shift joins func in the repair on the routed database (modes.tcl).
export SHIFT_SDC_FILE = $(REPOSITORY)/constraints/shift.sdc

# finishing
# Plain fillers only: decaps placed after routing can break spacing to the wires. The platform adds its own list
# after the design's settings, hence the override.
override export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/scan_order.tcl $(wildcard $(REPOSITORY)/tools/post_cts.tcl)
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/global_route_report.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(FLOW_DIR)/detail_route_report.tcl $(FLOW_DIR)/modes.tcl $(SHIFT_SDC_FILE) \
  $(wildcard $(REPOSITORY)/tools/route_eco.tcl)

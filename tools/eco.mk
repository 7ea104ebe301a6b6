# The kit update as an ECO on the frozen routed layout, run by laypnr in the variant eco beside base, which stays
# as the frozen flow built it. flow/eco.tcl loads the frozen final DEF under the derived technology LEF, swaps the
# banned cells, repairs and routes incrementally, and writes 6_1_fill.odb; the flow's own final report and GDS
# merge then write 6_final.* under the derived extraction rules, layer RC and technology LEF.
ECO_VARIANT := eco
ECO_KIT ?= build/kit
ECO_FROZEN ?= $(LAYOUT_HOME)/results/asap7/kvsched/base
ECO_RESULTS := $(LAYOUT_HOME)/results/asap7/kvsched/$(ECO_VARIANT)
ECO_LOGS := $(LAYOUT_HOME)/logs/asap7/kvsched/$(ECO_VARIANT)
ECO_REPORTS := $(LAYOUT_HOME)/reports/asap7/kvsched/$(ECO_VARIANT)
ECO_THREADS := 4
ECO_ROUNDS ?= 6
ECO_SETUP_MARGIN ?= 10
ECO_REPAIR_TCL ?= tools/eco_repair.tcl
# laypnr's hold repair pads ends that meet hold narrowly unless the margin is below zero (RSZ-9495). Padding took
# 1,319 buffers in the first round of run 53 and moved the routed setup of later rounds by up to 28 ps (run 55), so
# the margin is just under zero and the repair adds buffers only where hold misses.
ECO_HOLD_MARGIN ?= -0.01
ECO_KIT_FILES = $(ECO_KIT)/tech.lef $(ECO_KIT)/rcx.rules $(ECO_KIT)/layer_rc.tcl $(ECO_KIT)/banned_cells.txt

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_HOME) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=/usr/local/bin/laypnr LAYOUT_CORNERS=all \
  TECH_LEF=$(abspath $(ECO_KIT)/tech.lef) RCX_RULES=$(abspath $(ECO_KIT)/rcx.rules) \
  LAYER_PARASITICS_FILE=$(abspath $(ECO_KIT)/layer_rc.tcl)

.PHONY: eco eco-frozen-geometry eco-frozen-geometry-bad eco-clock-sizes eco-clock-sizes-renew eco-clock-sizes-bad \
  own-checks-eco own-checks-eco-bad signoff-eco

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc &: flow/eco.tcl flow/modes.tcl $(ECO_REPAIR_TCL) \
  $(ECO_FROZEN)/6_final.def $(ECO_KIT_FILES) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_FROZEN_DEF=$(abspath $(ECO_FROZEN)/6_final.def) ECO_TECH_LEF=$(abspath $(ECO_KIT)/tech.lef) \
	  ECO_RCX_RULES=$(abspath $(ECO_KIT)/rcx.rules) ECO_LAYER_RC=$(abspath $(ECO_KIT)/layer_rc.tcl) \
	  ECO_BANNED=$(abspath $(ECO_KIT)/banned_cells.txt) ECO_FROZEN_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  ECO_FROZEN_LAYER_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  ECO_FUNC_SDC=$(abspath constraints/func.sdc) \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_REPAIR_TCL=$(abspath $(ECO_REPAIR_TCL))
	test -f $(ECO_RESULTS)/6_1_fill.odb -a -f $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.odb \
  $(ECO_RESULTS)/6_final.gds &: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	python3 scripts/eco_frozen_geometry.py $(ECO_FROZEN)/6_final.def $(ECO_RESULTS)/6_final.def --lef $(LAYOUT_LEFS)

# The ECO's own checks run the project's checks on the variant eco (LAYOUT_VARIANT=eco), with two of its own: no
# instance of the derived banned list (eco-banned of the kit update's include), and macros, pins and outline of the
# ECO's DEF equal to the frozen DEF's.
eco-frozen-geometry:
	python3 scripts/eco_frozen_geometry.py $(ECO_FROZEN)/6_final.def $(ECO_RESULTS)/6_final.def --lef $(LAYOUT_LEFS)

# A moved macro and pin must fail the geometry check, and a resized cell with a new inverter must pass it.
eco-frozen-geometry-bad:
	! python3 scripts/eco_frozen_geometry.py tests/cases/eco_frozen_geometry_frozen.def \
	  tests/cases/eco_frozen_geometry_moved.def --lef $(LAYOUT_LEFS)
	python3 scripts/eco_frozen_geometry.py tests/cases/eco_frozen_geometry_frozen.def \
	  tests/cases/eco_frozen_geometry_resized.def --lef $(LAYOUT_LEFS)

# The clock drivers that the ECO stage resized must be exactly those that the ECO's sign-off configuration lets
# change, so a new frozen layout with other drivers fails here until the list is renewed.
eco-clock-sizes:
	python3 scripts/eco_clock_sizes.py $(ECO_REPORTS)/eco_clock_sizes.txt signoff/kvsched_eco.toml

# Writes the except list of the ECO's sign-off configuration from the ECO's list, after a change of the ECO.
eco-clock-sizes-renew:
	python3 scripts/eco_clock_sizes.py --write $(ECO_REPORTS)/eco_clock_sizes.txt signoff/kvsched_eco.toml

# A resized driver missing from the list and a listed driver left unchanged must both fail, and equal lists pass.
eco-clock-sizes-bad:
	python3 scripts/eco_clock_sizes.py tests/cases/eco_clock_sizes_match.txt tests/cases/eco_clock_sizes.toml
	! python3 scripts/eco_clock_sizes.py tests/cases/eco_clock_sizes_unlisted.txt tests/cases/eco_clock_sizes.toml
	! python3 scripts/eco_clock_sizes.py tests/cases/eco_clock_sizes_stale.txt tests/cases/eco_clock_sizes.toml

OWNCHECKS_ECO = eco-clock-sizes eco-banned eco-frozen-geometry scan-shift fourstate-final vt-mix banned-cells bench-goals clock-final

own-checks-eco:
	$(OWNCHECK_MAKE) own-checks LAYOUT_VARIANT=$(ECO_VARIANT) OWNCHECKS="$(OWNCHECKS_ECO)" NETLIST=$(ECO_RESULTS)/6_final.v

own-checks-eco-bad:
	$(OWNCHECK_MAKE) own-checks-bad OWNCHECKS_BAD="eco-banned-bad eco-frozen-geometry-bad eco-clock-sizes-bad"

# The ECO from the frozen final layout, its sign-off and its own checks. A verdict other than SIGNOFF PASS fails
# the target, but the own checks still run and print.
SIGNOFF_ECO_ARGS ?=

signoff-eco:
	$(OWNCHECK_MAKE) eco
	@mkdir -p $(OWNCHECK_HOME)
	@status=0; signoff run signoff/kvsched_eco.toml $(SIGNOFF_ECO_ARGS) > $(OWNCHECK_HOME)/signoff_eco.log 2>&1; \
	  verdict=$$(grep '^SIGNOFF ' $(OWNCHECK_HOME)/signoff_eco.log | tail -1); \
	  $(OWNCHECK_MAKE) own-checks-eco || status=1; \
	  echo "sign-off of the ECO: $${verdict:-no verdict} (log $(OWNCHECK_HOME)/signoff_eco.log)"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1;; esac; \
	  if [ $$status -eq 0 ]; then echo "make signoff-eco: PASS"; else echo "make signoff-eco: FAIL"; fi; exit $$status

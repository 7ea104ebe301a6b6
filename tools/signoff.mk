# The project's own sign-off checks of one layout variant, each with its bad input, and make signoff. Every check
# writes to build/owncheck and ends in a line NAME: PASS or NAME: FAIL; own-checks runs them all and prints the table.
OWNCHECK_HOME := build/owncheck
OWNCHECK_DIR = $(OWNCHECK_HOME)/$(LAYOUT_VARIANT)
OWNCHECK_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
OWNCHECK_DEF ?= $(LAYOUT_RESULTS)/6_final.def
OWNCHECK_THREADS := 3
OWNCHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: scan-shift scan-shift-bad fourstate-netlist fourstate-final fourstate-netlist-bad vt-mix vt-mix-bad banned-cells \
  banned-cells-bad bench-goals \
  bench-goals-bad floorplan-final clock-final own-checks own-checks-bad signoff

# cell models from the Liberty files of synthesis
CELL_MODELS = $(OWNCHECK_HOME)/cells.v

$(CELL_MODELS): tb/scan/cell_models.py
	mkdir -p $(dir $@)
	python3 tb/scan/cell_models.py -o $@ $(SYNTH_CELL_LIBS)

# Scan shift in Verilator from a random start. The chains are traced on the netlist, and SCAN_EDIT may damage the
# simulated copy afterwards, so that the bench expects the chains as traced.
SCAN_NETLIST ?= $(OWNCHECK_NETLIST)
SCAN_DIR ?= $(OWNCHECK_DIR)/scan
SCAN_EDIT ?=
SCAN_VERILATOR = verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -j $(OWNCHECK_THREADS) --top-module scan_shift_tb

scan-shift: $(CELL_MODELS)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --table $(SCAN_DIR)/chains.txt --header $(SCAN_DIR)/scan_chains.svh \
	  --copy $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/chains.log 2>&1; status=$$?; cat $(SCAN_DIR)/chains.log; exit $$status
	$(if $(SCAN_EDIT),tclsh $(SCAN_EDIT) $(SCAN_DIR)/netlist.v $(SCAN_DIR)/netlist.v)
	$(SCAN_VERILATOR) -Mdir $(SCAN_DIR)/model -I$(SCAN_DIR) $(CELL_MODELS) macros/fakeregfile_64x64.sv \
	  $(SCAN_DIR)/netlist.v tb/scan/scan_shift_tb.sv > $(SCAN_DIR)/build.log 2>&1 || \
	  (grep -A3 '%Error' $(SCAN_DIR)/build.log | head -20; echo "scan_shift: FAIL (build)"; exit 1)
	$(SCAN_DIR)/model/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 > $(SCAN_DIR)/shift.log 2>&1; \
	  grep '^SCAN' $(SCAN_DIR)/shift.log; \
	  chains="$$(sed -n 's/^scan_shift: \([0-9]* chains of .*\)/\1/p' $(SCAN_DIR)/chains.log)"; \
	  if [ "$$(grep '^SCAN \(PASS\|FAIL\)' $(SCAN_DIR)/shift.log | tail -1)" = "SCAN PASS" ]; then \
	    echo "scan_shift: PASS ($$chains, each shifted end to end)"; else echo "scan_shift: FAIL ($$chains)"; exit 1; fi

# a cut chain, which the tracer and the shift must both fail on
scan-shift-bad:
	! $(OWNCHECK_MAKE) scan-shift SCAN_EDIT=tests/cases/scan_cut_chain.tcl SCAN_DIR=$(OWNCHECK_HOME)/scan_cut
	grep -q '^SCAN FAIL' $(OWNCHECK_HOME)/scan_cut/shift.log
	python3 scripts/scan_shift.py $(OWNCHECK_HOME)/scan_cut/netlist.v > $(OWNCHECK_HOME)/scan_cut/trace.log; \
	  status=$$?; tail -3 $(OWNCHECK_HOME)/scan_cut/trace.log; test $$status -ne 0

# Four-state runs of the bench on the synthesized netlist of the variant from X, with the cell models and no timing. The bench
# fails a run in which a ready or valid output is unknown after reset; the workload and forward runs also give
# the bench figures of the netlist.
FOURSTATE_NETLIST ?= $(LAYOUT_RESULTS)/1_2_yosys.v
FOURSTATE_DIR ?= $(OWNCHECK_DIR)/fourstate
FOURSTATE_RUNS ?= test=reset test=workload test=forward
FOURSTATE_EDIT ?=

fourstate-netlist: $(CELL_MODELS)
	rm -rf $(FOURSTATE_DIR)
	mkdir -p $(FOURSTATE_DIR)
	test -f $(FOURSTATE_NETLIST) || (echo "fourstate: FAIL (no $(FOURSTATE_NETLIST))"; exit 1)
	$(if $(FOURSTATE_EDIT),tclsh $(FOURSTATE_EDIT) $(FOURSTATE_NETLIST) $(FOURSTATE_DIR)/netlist.v,cp $(FOURSTATE_NETLIST) $(FOURSTATE_DIR)/netlist.v)
	(echo $(CELL_MODELS); ls macros/*.sv; echo $(FOURSTATE_DIR)/netlist.v; cat tb/bench.f) > $(FOURSTATE_DIR)/files.f
	@status=0; for run in $(FOURSTATE_RUNS); do \
	  log=$(FOURSTATE_DIR)/$$(echo $$run | tr '=,' '__').log; \
	  poppy sim -f $(FOURSTATE_DIR)/files.f --top kvsched_tb --timescale 1ns/1ps --threads $(OWNCHECK_THREADS) \
	    -nospecify $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=1.25 > $$log 2>&1; \
	  verdict=$$(grep '^BENCH \(PASS\|FAIL\)$$' $$log | tail -1); \
	  echo "$$run $${verdict:-BENCH ERROR} $$(grep -c 'unknown after reset' $$log) unknown outputs $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "fourstate: PASS"; else echo "fourstate: FAIL"; fi; exit $$status

# the same runs on the final netlist, with scan_en held low by the bench
fourstate-final:
	$(OWNCHECK_MAKE) fourstate-netlist FOURSTATE_NETLIST=$(OWNCHECK_NETLIST) FOURSTATE_DIR=$(OWNCHECK_DIR)/fourstate_final

# a register that never takes its reset, which must leave west_ready unknown
fourstate-netlist-bad:
	! $(OWNCHECK_MAKE) fourstate-netlist FOURSTATE_EDIT=tests/cases/fourstate_unreset.tcl \
	  FOURSTATE_DIR=$(OWNCHECK_HOME)/fourstate_bad FOURSTATE_RUNS=test=reset
	grep -m1 'unknown after reset' $(OWNCHECK_HOME)/fourstate_bad/test_reset.log

# Vt mix of the final netlist
vt-mix:
	python3 scripts/vt_mix.py $(OWNCHECK_NETLIST)

vt-mix-bad:
	! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt.v

# cells of the layout's don't-use list in the final netlist
banned-cells:
	python3 scripts/banned_cells.py $(OWNCHECK_NETLIST)

banned-cells-bad:
	! python3 scripts/banned_cells.py tests/cases/banned_cells_xp.v

# bench figures of the final netlist's runs against the specification's goals
BENCH_GOALS_INPUTS ?= $(OWNCHECK_DIR)/fourstate_final/test_workload.log $(OWNCHECK_DIR)/fourstate_final/test_forward.log

bench-goals:
	python3 scripts/bench_goals.py $(BENCH_GOALS_INPUTS)

bench-goals-bad:
	! python3 scripts/bench_goals.py tests/cases/bench_goals_slow.log

# Utilization, macro row, keep-outs, pins, chains and layers on the final DEF. The check takes seconds; a run that
# does not end within FLOORPLAN_SECONDS fails, so that it cannot hold make signoff.
FLOORPLAN_SECONDS ?= 300

floorplan-final:
	@mkdir -p $(OWNCHECK_DIR)
	test -f $(OWNCHECK_DEF) || (echo "check_floorplan: FAIL (no $(OWNCHECK_DEF))"; exit 1)
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(OWNCHECK_DEF) CHECK_CONFIG=flow/config.mk CHECK_PINS=pins \
	  timeout $(FLOORPLAN_SECONDS) /usr/local/bin/laypnr -threads $(OWNCHECK_THREADS) -exit -no_init scripts/check_floorplan.tcl \
	  > $(OWNCHECK_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check_floorplan' $(OWNCHECK_DIR)/check_floorplan.log; \
	  if [ $$status -eq 124 ]; then echo "check_floorplan: FAIL (no result after $(FLOORPLAN_SECONDS) s)"; fi; exit $$status

# clock skew and insertion on the extracted final layout
clock-final:
	test -f $(LAYOUT_RESULTS)/6_final.odb || (echo "clock_report: FAIL (no $(LAYOUT_RESULTS)/6_final.odb)"; exit 1)
	$(OWNCHECK_MAKE) clock-report CLOCK_STAGE=6_final LAYOUT_THREADS=$(OWNCHECK_THREADS) > $(OWNCHECK_DIR)/clock_report.log 2>&1; status=$$?; \
	  sed -n '/^clock_report clk_core/,/^clock_report: /p' $(OWNCHECK_DIR)/clock_report.log | grep -v 'u_macro/'; \
	  grep -q '^clock_report: PASS' $(OWNCHECK_DIR)/clock_report.log && exit $$status; exit 1

# Every own check, in the order below, each to its own log. The four-state runs of the final netlist come before
# bench-goals, which reads their figures.
OWNCHECKS = scan-shift fourstate-netlist fourstate-final vt-mix banned-cells bench-goals floorplan-final clock-final
OWNCHECKS_BAD = scan-shift-bad fourstate-netlist-bad vt-mix-bad banned-cells-bad bench-goals-bad check-floorplan-bad clock-report-bad views-check-bad

own-checks:
	@mkdir -p $(OWNCHECK_DIR)
	@status=0; for check in $(OWNCHECKS); do \
	  start=$$(date +%s); \
	  $(OWNCHECK_MAKE) $$check > $(OWNCHECK_DIR)/$$check.log 2>&1; result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$result -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-18s %-5s %5d s  %s\n' $$check $$verdict $$seconds "$$(grep -h -E '^[a-z_]+: (PASS|FAIL)' $(OWNCHECK_DIR)/$$check.log | tail -1)"; \
	done; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL (logs in $(OWNCHECK_DIR))"; fi; exit $$status

# each check on its bad input, which must fail
own-checks-bad:
	@mkdir -p $(OWNCHECK_HOME)/bad
	@status=0; for check in $(OWNCHECKS_BAD); do \
	  $(OWNCHECK_MAKE) $$check LAYOUT_THREADS=$(OWNCHECK_THREADS) > $(OWNCHECK_HOME)/bad/$$check.log 2>&1 && verdict="failed as it must" || { verdict="DID NOT FAIL"; status=1; }; \
	  printf '%-22s %s\n' $$check "$$verdict"; \
	done; exit $$status

# From a clean checkout to GDS and the hand-off views on the default variant, then the kit update by ECO on that
# layout with its views, then the sign-off of each level in turn while the own checks of both run beside them. A
# whole sign-off run needs about 10 GB, and two side by side ran this machine out of memory. A verdict other than
# SIGNOFF PASS at either level fails the target, but every check still runs and prints.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, and --release runs the release bars.
SIGNOFF_ARGS ?=

signoff:
	$(OWNCHECK_MAKE) synth
	$(OWNCHECK_MAKE) layout-ci
	$(OWNCHECK_MAKE) cts
	$(OWNCHECK_MAKE) route-global
	$(OWNCHECK_MAKE) route
	$(OWNCHECK_MAKE) finish
	$(OWNCHECK_MAKE) gds
	$(OWNCHECK_MAKE) views
	$(OWNCHECK_MAKE) kit-update
	$(OWNCHECK_MAKE) eco
	$(OWNCHECK_MAKE) views LAYOUT_VARIANT=$(ECO_VARIANT) VIEWS_HOME=build/views_eco VIEWS_WORK=build/views_eco_work
	@mkdir -p $(OWNCHECK_HOME)
	@status=0; \
	  (signoff run signoff/kvsched.toml $(SIGNOFF_ARGS) > $(OWNCHECK_HOME)/signoff.log 2>&1; \
	   signoff run signoff/kvsched_eco.toml $(SIGNOFF_ARGS) > $(OWNCHECK_HOME)/signoff_eco.log 2>&1) & levels=$$!; \
	  $(OWNCHECK_MAKE) own-checks || status=1; \
	  $(OWNCHECK_MAKE) own-checks-eco || status=1; \
	  wait $$levels; \
	  for level in signoff signoff_eco; do \
	    verdict=$$(grep '^SIGNOFF ' $(OWNCHECK_HOME)/$$level.log | tail -1); \
	    echo "$$level: $${verdict:-no verdict} (log $(OWNCHECK_HOME)/$$level.log)"; \
	    case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1;; esac; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "make signoff: PASS (kvsched and kvsched_eco)"; \
	  else echo "make signoff: FAIL (kvsched and kvsched_eco)"; fi; exit $$status

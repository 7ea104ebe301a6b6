# Hand-off views of the default variant's final layout, in build/views. laypnr writes the LEF and the netlist in one
# session and the Liberty of each corner in a session of its own, four sessions side by side on a thread each.
VIEWS_HOME := build/views
VIEWS_WORK := build/views_work
VIEWS_FINAL = $(LAYOUT_RESULTS)/6_final
VIEWS_INPUTS = $(VIEWS_FINAL).odb $(VIEWS_FINAL).v $(VIEWS_FINAL).spef $(VIEWS_FINAL).gds $(VIEWS_FINAL).sdc
VIEWS_CORNERS := SS TT FF
VIEWS_CORNER_SS := slow
VIEWS_CORNER_TT := typical
VIEWS_CORNER_FF := fast
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

VIEWS_RUN = $(LAYOUT_LATE_FLOW) NUM_CORES=1 LOG_DIR=$(abspath $(VIEWS_WORK)) run RUN_SCRIPT=$(abspath flow/views.tcl) \
  VIEWS_ODB=$(VIEWS_FINAL).odb VIEWS_WORK=$(abspath $(VIEWS_WORK))

VIEWS_CHECK = python3 scripts/check_views.py --clock clk_core

.PHONY: views views-sessions views-abstract views-check views-check-bad

# The target fails, rather than hand over a mixed set, when the final layout is missing or changes while the views
# are written. The models' SDC leaves out set_driving_cell, because a model writer can count the clock port's driver
# into every arc; laypnr 0.25.0 wrote the same SS model with and without it.
views:
	@start=$$(date +%s); \
	for input in $(VIEWS_INPUTS); do \
	  test -f $$input || { echo "views: FAIL (no $$input)"; exit 1; }; \
	done; \
	rm -rf $(VIEWS_HOME) $(VIEWS_WORK); mkdir -p $(VIEWS_HOME) $(VIEWS_WORK); \
	sha1sum $(VIEWS_INPUTS) > $(VIEWS_WORK)/inputs.sha1; \
	cp $(VIEWS_FINAL).gds $(VIEWS_HOME)/kvsched.gds; \
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_FINAL).spef $(VIEWS_HOME)/kvsched_$$corner.spef; done; \
	cp constraints/func.sdc $(VIEWS_HOME)/kvsched.sdc; \
	grep -v '^ *set_driving_cell' constraints/func.sdc > $(VIEWS_WORK)/views.sdc; \
	if grep -q 'set_driving_cell' $(VIEWS_WORK)/views.sdc; then echo "views: FAIL (set_driving_cell left in the model's SDC)"; exit 1; fi; \
	$(VIEWS_MAKE) -j 4 views-sessions || { echo "views: FAIL (a session failed, logs in $(VIEWS_WORK))"; exit 1; }; \
	sha1sum --quiet -c $(VIEWS_WORK)/inputs.sha1 || { echo "views: FAIL (the final layout changed while the views were written)"; exit 1; }; \
	$(VIEWS_MAKE) views-check || exit 1; \
	ls -l $(VIEWS_HOME) | tail -n +2; \
	echo "views: PASS, made in $$(( $$(date +%s) - start )) s"

views-sessions: views-abstract $(addprefix views-liberty-,$(VIEWS_CORNERS))

views-abstract:
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=abstract VIEWS_STEP=abstract VIEWS_LEF=$(abspath $(VIEWS_HOME))/kvsched.lef \
	  VIEWS_VERILOG=$(abspath $(VIEWS_HOME))/kvsched.v > $(VIEWS_WORK)/abstract.make.log 2>&1

views-liberty-%:
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=liberty_$* VIEWS_STEP=liberty VIEWS_CORNER=$(VIEWS_CORNER_$*) \
	  VIEWS_SPEF=$(abspath $(VIEWS_HOME))/kvsched_$*.spef VIEWS_SDC=$(abspath $(VIEWS_WORK))/views.sdc \
	  VIEWS_LIBRARY=kvsched_$* VIEWS_LIBERTY=$(abspath $(VIEWS_HOME))/kvsched_$*.lib > $(VIEWS_WORK)/liberty_$*.make.log 2>&1

# The corners share one extraction, so each SPEF must equal the others.
views-check:
	@for corner in $(VIEWS_CORNERS); do \
	  cmp -s $(VIEWS_HOME)/kvsched_SS.spef $(VIEWS_HOME)/kvsched_$$corner.spef || { echo "check_views: FAIL (kvsched_$$corner.spef differs)"; exit 1; }; \
	done
	$(VIEWS_CHECK) --cell kvsched --lef $(VIEWS_HOME)/kvsched.lef --verilog $(VIEWS_HOME)/kvsched.v \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_HOME)/kvsched_$(corner).lib)

# A fast view that carries the slow clock-to-output, which the check must fail on that count.
VIEWS_BAD := tests/cases/views_fast_as_slow

views-check-bad:
	@mkdir -p $(VIEWS_WORK)
	@$(VIEWS_CHECK) --cell views_case --lef $(VIEWS_BAD)/views_case.lef --verilog $(VIEWS_BAD)/views_case.v \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_BAD)/views_case_$(corner).lib) \
	  > $(VIEWS_WORK)/check_bad.log; status=$$?; cat $(VIEWS_WORK)/check_bad.log; \
	  test $$status -ne 0 && grep -q '^check_views: MISS: FF clock-to-output of .* is not below' $(VIEWS_WORK)/check_bad.log

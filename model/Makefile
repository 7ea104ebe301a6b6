BUILD ?= $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

# a run is model:constant:value:message; a run with a message must fail with it, and one without must pass
.PHONY: model rumur-present one clean

model: rumur-present
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	@$(MAKE) --no-print-directory one RUN="south_protocol:::"
	@$(MAKE) --no-print-directory one RUN="pipeline:::"
	@$(MAKE) --no-print-directory one RUN="pipeline:TWO_CHAINS:true:"
	@$(MAKE) --no-print-directory one RUN="south_protocol:DUPLICATE_TO_OUTSTANDING:true:does not own the request"
	@$(MAKE) --no-print-directory one RUN="south_protocol:DRAIN:1:still outstanding after the drain window"
	@$(MAKE) --no-print-directory one RUN="pipeline:WHOLE_WORD_TO_ATOMIC:false:arrival.order"
	@$(MAKE) --no-print-directory one RUN="pipeline:STATUS_IN_FAST_PATH:false:arrival.order"
	@$(MAKE) --no-print-directory one RUN="pipeline:STATION_READ_PRIORITY:false:deadlock: work left and no progress"
	@$(MAKE) --no-print-directory one RUN="pipeline:CAPTURE_COMPLETION_NOT_LIVE:false:waiting entry has a reserved predecessor"
	@cat $(BUILD)/summary.txt

rumur-present:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2 ; exit 1 ; }

# one run: generate the variant, build its verifier, run it and judge the log
# the pipeline model idles by design, so it checks deadlock with its own assertion
one:
	@set -e ; \
	model=$$(echo "$(RUN)" | cut -d: -f1) ; \
	constant=$$(echo "$(RUN)" | cut -d: -f2) ; \
	value=$$(echo "$(RUN)" | cut -d: -f3) ; \
	expect=$$(echo "$(RUN)" | cut -d: -f4-) ; \
	name=$$model$${constant:+_$$constant} ; \
	source=$(BUILD)/$$name.m ; \
	if [ -n "$$constant" ] ; then \
		grep -q "^  $$constant: " $$model.m || { echo "model: $$constant not in $$model.m" >&2 ; exit 1 ; } ; \
		sed "s/^  $$constant: .*;/  $$constant: $$value;/" $$model.m > $$source ; \
	else \
		cp $$model.m $$source ; \
	fi ; \
	options= ; \
	if [ $$model = pipeline ] ; then options="--deadlock-detection off" ; fi ; \
	$(RUMUR) --quiet --threads $(THREADS) $$options --output $(BUILD)/$$name.c $$source ; \
	$(CC) -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread ; \
	status=0 ; \
	timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || status=$$? ; \
	result=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(BUILD)/$$name.log | tr -s ' \t' ' ' || true) ; \
	if [ $$status -eq 124 ] ; then \
		echo "model: $$name ran past $(LIMIT) s" >&2 ; exit 1 ; \
	fi ; \
	if [ -z "$$expect" ] ; then \
		if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log ; then \
			echo "model: $$name failed, see $(BUILD)/$$name.log" >&2 ; exit 1 ; \
		fi ; \
		echo "$$name pass:$$result" >> $(BUILD)/summary.txt ; \
	else \
		if [ $$status -eq 0 ] || ! grep -q "$$expect" $(BUILD)/$$name.log ; then \
			echo "model: $$name with $$constant $$value did not fail with '$$expect'" >&2 ; exit 1 ; \
		fi ; \
		echo "$$name $$constant=$$value counterexample as expected:$$result" >> $(BUILD)/summary.txt ; \
	fi

clean:
	rm -rf $(BUILD)

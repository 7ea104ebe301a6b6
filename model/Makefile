BUILD ?= $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

# a run is model:constant=value,...:message; a run with a message must fail with it, and one without must pass
.PHONY: model rumur-present one clean

model: rumur-present
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	@$(MAKE) --no-print-directory one RUN="south_protocol::"
	@$(MAKE) --no-print-directory one RUN="pipeline::"
	@$(MAKE) --no-print-directory one RUN="pipeline:TWO_CHAINS=true:"
	@$(MAKE) --no-print-directory one RUN="pipeline:SHORT_REGISTERS=true:"
	@$(MAKE) --no-print-directory one RUN="pipeline:INCREMENT=true:"
	@$(MAKE) --no-print-directory one RUN="pipeline:TWO_CHAINS=true,INCREMENT=true:"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true:"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true,HOT_KEY=true:"
	@$(MAKE) --no-print-directory one RUN="south_protocol:DUPLICATE_TO_OUTSTANDING=true:does not own the request"
	@$(MAKE) --no-print-directory one RUN="south_protocol:DRAIN=1:still outstanding after the drain window"
	@$(MAKE) --no-print-directory one RUN="pipeline:WHOLE_WORD_TO_ATOMIC=false:arrival.order"
	@$(MAKE) --no-print-directory one RUN="pipeline:STATUS_IN_FAST_PATH=false:arrival.order"
	@$(MAKE) --no-print-directory one RUN="pipeline:STATION_READ_PRIORITY=false:deadlock: work left and no progress"
	@$(MAKE) --no-print-directory one RUN="pipeline:CAPTURE_COMPLETION_NOT_LIVE=false:waiting entry has a reserved predecessor"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true,RESUME_TURN=false:resume candidate overtaken by two responses"
	@$(MAKE) --no-print-directory one RUN="pipeline:TWO_CHAINS=true,INCREMENT=true,WAIT_BOUND=2:ready station entry starved"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true,HOT_KEY=true,PORT_OPENING=false:response port closed past its bound"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true,HOT_KEY=true,RESUME_ROUND_ROBIN=false:parked successor passed over twice"
	@$(MAKE) --no-print-directory one RUN="pipeline:TWO_CHAINS=true,SHORT_REGISTERS=true,CAS_ORDER=false:later CAS claims a CAS register before a waiting CAS"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true,HOT_KEY=true,CLOSED_LIMIT=1:still owed its resume"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true,NO_RETURNED_WORD_WRITE=true:resumed successor takes a word that differs"
	@$(MAKE) --no-print-directory one RUN="pipeline:NO_UNCHANGED_CAS_WRITE=true:resumed successor takes a word that differs"
	@$(MAKE) --no-print-directory one RUN="pipeline:INCREMENT=true,NO_EARLY_READ_FLAG=true:atomic answer differs from arrival-order value"
	@$(MAKE) --no-print-directory one RUN="pipeline:NO_STALL_FOR_RETURNED_WORD=true:value write port has two writers in one cycle"
	@$(MAKE) --no-print-directory one RUN="pipeline:NO_RESUME_READY_LOW=true:deadlock: work left and no progress"
	@$(MAKE) --no-print-directory one RUN="pipeline:RESPONSE_STREAM=true,NO_PARKED_HEAD_KEPT=true:parked successor has no done head"
	@cat $(BUILD)/summary.txt

rumur-present:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2 ; exit 1 ; }

# one run: generate the variant, build its verifier, run it and judge the log
# the pipeline model idles by design, so it checks deadlock with its own assertion
one:
	@set -e ; \
	model=$$(echo "$(RUN)" | cut -d: -f1) ; \
	settings=$$(echo "$(RUN)" | cut -d: -f2) ; \
	expect=$$(echo "$(RUN)" | cut -d: -f3-) ; \
	name=$$model ; \
	source=$(BUILD)/$$model.variant.m ; \
	cp $$model.m $$source ; \
	for setting in $$(echo "$$settings" | tr ',' ' ') ; do \
		constant=$${setting%%=*} ; \
		value=$${setting#*=} ; \
		grep -q "^  $$constant: " $$model.m || { echo "model: $$constant not in $$model.m" >&2 ; exit 1 ; } ; \
		sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $$source ; \
		name=$${name}_$$constant ; \
	done ; \
	mv $$source $(BUILD)/$$name.m ; \
	source=$(BUILD)/$$name.m ; \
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
		echo "$$name$${settings:+ $$settings} pass:$$result" >> $(BUILD)/summary.txt ; \
	else \
		if [ $$status -eq 0 ] || ! grep -q "$$expect" $(BUILD)/$$name.log ; then \
			echo "model: $$name with $$settings did not fail with '$$expect'" >&2 ; exit 1 ; \
		fi ; \
		echo "$$name $$settings counterexample as expected:$$result" >> $(BUILD)/summary.txt ; \
	fi

clean:
	rm -rf $(BUILD)

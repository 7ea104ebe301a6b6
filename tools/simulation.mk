# The bench runs in Verilator through tb/run.sh, as sign-off builds it, and in Poppy with four states from the
# same file list. The runs are the plusargs of design.json.
SIM_DIR ?= build/sim
SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: sim sim-fourstate sim-forward-bad tools-check

sim:
	sh tb/run.sh $(SIM_RUNS)

# each run must end in BENCH PASS
sim-fourstate:
	mkdir -p $(SIM_DIR)/poppy
	ls macros/*.sv rtl/*.sv > $(SIM_DIR)/poppy/files.f
	cat tb/bench.f >> $(SIM_DIR)/poppy/files.f
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$(echo $$run | tr '=,' '__').log; \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top kvsched_tb --timescale 1ns/1ps --threads 3 \
	    $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=1.25 > $$log 2>&1; \
	  verdict=$$(grep '^BENCH \(PASS\|FAIL\)$$' $$log | tail -1); \
	  echo "$$run $${verdict:-BENCH ERROR} $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	done; exit $$status

# A copy of the RTL without the successor forward must fail the forward run on its chain, successor and counter
# checks. Poppy builds it in seconds, where Verilator takes minutes.
sim-forward-bad:
	rm -rf $(SIM_DIR)/forward_bad
	mkdir -p $(SIM_DIR)/forward_bad
	cp -r rtl $(SIM_DIR)/forward_bad/
	patch -s -d $(SIM_DIR)/forward_bad -p1 < tests/cases/bench_no_successor_forward.patch
	ls macros/*.sv $(SIM_DIR)/forward_bad/rtl/*.sv > $(SIM_DIR)/forward_bad/files.f
	cat tb/bench.f >> $(SIM_DIR)/forward_bad/files.f
	poppy sim -f $(SIM_DIR)/forward_bad/files.f --top kvsched_tb --timescale 1ns/1ps --threads 3 \
	  +test=forward +period_ns=1.25 > $(SIM_DIR)/forward_bad/test_forward.log 2>&1 || true
	grep -q '^BENCH FAIL$$' $(SIM_DIR)/forward_bad/test_forward.log
	grep -q 'hot-key chain of 20 gets answered 0' $(SIM_DIR)/forward_bad/test_forward.log
	grep -q 'read the table instead of taking the head' $(SIM_DIR)/forward_bad/test_forward.log
	grep -q 'counter read of counter 12 gave 0, expected' $(SIM_DIR)/forward_bad/test_forward.log
	@echo "sim-forward-bad: PASS (the forward run failed without the successor forward)"

# every tool that the build and its checks call
tools-check:
	@status=0; for tool in signoff verilator gatesyn laypnr poppy eqcheck openroad python3 tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; status=1; }; \
	done; exit $$status

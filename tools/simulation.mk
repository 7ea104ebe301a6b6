# Bench runs in Verilator, as sign-off builds them, and in Poppy with four states. The runs are the plusargs of
# design.json, so both simulators and sign-off run the same list.
SIM_DIR ?= build/sim
SIM_FILES ?= tb/files.f
SIM_TOP ?= kvsched_tb
SIM_PERIOD ?= 1.25
SIM_THREADS ?= 2
SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_SOURCES = $(shell sed -e '/^+/d' $(SIM_FILES))

.PHONY: sim sim-poppy

$(SIM_DIR)/verilator/bench: $(SIM_FILES) $(SIM_SOURCES) tb/kvs_tests.svh
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(SIM_THREADS) \
	  --Mdir $(SIM_DIR)/verilator/obj --top-module $(SIM_TOP) -o ../bench -f $(SIM_FILES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -30 $(SIM_DIR)/verilator/build.log; exit 1)

# each run must end in BENCH PASS
sim: $(SIM_DIR)/verilator/bench
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$(echo $$run | tr -d '+').log; \
	  $(SIM_DIR)/verilator/bench $$(echo $$run | tr ',' ' ') +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(tail -1 $$log); grep -h '^FIGURE' $$log; \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run: $$last"; status=1; fi; \
	done; exit $$status

sim-poppy:
	mkdir -p $(SIM_DIR)/poppy
	@status=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$(echo $$run | tr -d '+').log; \
	  poppy sim -f $(SIM_FILES) --top $(SIM_TOP) $$(echo $$run | tr ',' ' ') +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(tail -1 $$log); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run: $$last"; status=1; fi; \
	done; exit $$status

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all model lock bench signoff-early clean

all: synth place

include tools/simulation.mk
include tools/synthesis.mk
include tools/layout.mk
include tools/signoff.mk
include tools/views.mk
include tools/eco.mk
include mk/reset_proof.mk
include mk/kit_update.mk

model:
	$(MAKE) -C model model

lock:
	signoff lock

bench:
	signoff run signoff/kvsched.toml --only lock,design,bench

clean:
	rm -rf build/*

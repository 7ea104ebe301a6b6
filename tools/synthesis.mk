SYNTH_TOP ?= kvsched
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/func.sdc
SYNTH_SDC_DIR ?= /opt/signoff

# rtl from design.json, with the macro model left to its liberty view
SYNTH_RTL ?= $(filter-out macros/%,$(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv)))

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# Flops map only to LVT DFFHQN, whose SDFH twins replace them at scan insertion. Every other flop and latch, the scan
# cells themselves and new clock gates are barred, as are the fractional drives that the platform bars.
SYNTH_DONT_USE = DFFHQx4_* DFFHQN*_ASAP7_75t_SL DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_report.txt

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/synthesis.mk
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(SYNTH_TOP) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(SYNTH_RTL)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	/usr/bin/time -f 'wall %e s, peak %M kB' -o $(SYNTH_DIR)/time.txt \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/time.txt

$(SYNTH_DIR)/cell_report.txt: $(SYNTH_NETLIST) scripts/cell_report.py
	python3 scripts/cell_report.py $(SYNTH_NETLIST) > $@.part && mv $@.part $@
	cat $@

# The proof runs in the real folder behind the build link, with every input one folder below it. Scan outputs are
# taken off both sides and scan_en is held low, so a netlist with stitched chains compares in function.
NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_WORK = $(realpath build)/eqcheck/$(basename $(notdir $(NETLIST)))

equivalence: $(NETLIST)
	test -n "$(realpath build)"
	rm -rf $(EQCHECK_WORK)
	mkdir -p $(EQCHECK_WORK)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_WORK)/in/reference.findings -o $(EQCHECK_WORK)/in/reference.v $(SYNTH_RTL) \
	  > $(EQCHECK_WORK)/reference.log 2>&1 || (tail -20 $(EQCHECK_WORK)/reference.log; exit 1)
	tclsh tools/eqcheck/drop_output.tcl scan_out $(NETLIST) $(EQCHECK_WORK)/in/netlist.v
	$(if $(wildcard $(EQCHECK_STAGES)),cp -r $(EQCHECK_STAGES) $(EQCHECK_WORK)/in/stages)
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" \
	  -e "s|@HINTS@|$(if $(wildcard $(EQCHECK_STAGES)),'in/stages')|" \
	  tools/eqcheck/kvsched.yaml.in > $(EQCHECK_WORK)/job.yaml
	cd $(EQCHECK_WORK) && eqcheck --config job.yaml

KIT_UPDATE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR := build/kit
KIT_UPDATE_LOGS := build/kit_update
KIT_UPDATE_FILES = $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt banned_cells_readings.txt tech.lef rcx.rules layer_rc.tcl)
KIT_UPDATE_BAD := tests/cases/kit_update_bad

.PHONY: kit-update kit-update-check kit-update-check-bad eco-banned eco-banned-bad

# derived kit files
kit-update:
	python3 scripts/kit_update.py --platform $(KIT_UPDATE_PLATFORM) --out $(KIT_UPDATE_DIR)

$(KIT_UPDATE_FILES) &: scripts/kit_update.py
	python3 scripts/kit_update.py --platform $(KIT_UPDATE_PLATFORM) --out $(KIT_UPDATE_DIR)

kit-update-check: $(KIT_UPDATE_FILES)
	python3 scripts/check_kit_update.py --platform $(KIT_UPDATE_PLATFORM) --kit $(KIT_UPDATE_DIR)

# The bad input keeps M3's area capacitance at x1.05 and raises M6 in the LEF, leaves one M2 fringe value and
# changes one M4 resistance in the extraction rules, raises M6 and the averaged signal wire in the layer RC, and
# bans a cell that the kit lacks. Each file must fail with exactly its own faults.
kit-update-check-bad:
	@mkdir -p $(KIT_UPDATE_LOGS)
	@python3 scripts/check_kit_update.py --platform $(KIT_UPDATE_PLATFORM) --installed $(KIT_UPDATE_BAD)/installed \
	  --kit $(KIT_UPDATE_BAD)/derived > $(KIT_UPDATE_LOGS)/check_bad.log; status=$$?; \
	cat $(KIT_UPDATE_LOGS)/check_bad.log; \
	if [ $$status -ne 0 ] \
	  && grep -qx 'tech.lef: FAIL (2 faults)' $(KIT_UPDATE_LOGS)/check_bad.log \
	  && grep -qx 'rcx.rules: FAIL (2 faults)' $(KIT_UPDATE_LOGS)/check_bad.log \
	  && grep -qx 'layer_rc.tcl: FAIL (2 faults)' $(KIT_UPDATE_LOGS)/check_bad.log \
	  && grep -qx 'banned_cells.txt: FAIL (1 fault)' $(KIT_UPDATE_LOGS)/check_bad.log; then \
	  echo "kit-update-check-bad: PASS (each planted fault was found)"; \
	else \
	  echo "kit-update-check-bad: FAIL (the check missed a planted fault)"; exit 1; \
	fi

# banned cells in a netlist
eco-banned: $(KIT_UPDATE_DIR)/banned_cells.txt
	@test -n "$(NETLIST)" || { echo "banned_instances: FAIL (give NETLIST=...)"; exit 1; }
	python3 scripts/eco_banned.py $(NETLIST) --list $(KIT_UPDATE_DIR)/banned_cells.txt --config flow/config.mk

eco-banned-bad: $(KIT_UPDATE_DIR)/banned_cells.txt
	@mkdir -p $(KIT_UPDATE_LOGS)
	@python3 scripts/eco_banned.py tests/cases/eco_banned_aoi.v --list $(KIT_UPDATE_DIR)/banned_cells.txt \
	  > $(KIT_UPDATE_LOGS)/banned_bad.log; status=$$?; \
	cat $(KIT_UPDATE_LOGS)/banned_bad.log; \
	if [ $$status -ne 0 ] && grep -qx 'banned_instances: FAIL (3 instances of 3 banned cells)' $(KIT_UPDATE_LOGS)/banned_bad.log; then \
	  echo "eco-banned-bad: PASS (the three banned instances were found)"; \
	else \
	  echo "eco-banned-bad: FAIL (the banned instances were not all found)"; exit 1; \
	fi

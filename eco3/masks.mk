# Masks of release 1.4 against release 1.3. A metal-only fix may change metal and via layers alone, and no cell with
# base layers may move.

MASKS_BEFORE ?= build/eco2/layout/final.gds
MASKS_AFTER  ?= build/eco3/layout/final.gds
MASKS_DIR    ?= build/eco3/checks/masks
MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_LAYER_MAP   ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
MASKS_LAYER_NAMES ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: eco3-masks

# The GDS files are compared as they are. Neither is made here, so a missing one fails the target.
eco3-masks:
	@start=$$SECONDS; mkdir -p $(MASKS_DIR); rm -f $(MASKS_DIR)/layers.rpt $(MASKS_DIR)/xor.gds $(MASKS_DIR)/masks.log; \
	$(call need_files,$@,$(MASKS_BEFORE) $(MASKS_AFTER) $(MASKS_LAYER_MAP) $(MASKS_LAYER_NAMES)); \
	$(MASKS_PYTHON) -c 'import klayout.db' 2> /dev/null || { echo "$@: FAIL, $(MASKS_PYTHON) has no klayout module"; exit 1; }; \
	timeout 1800 $(MASKS_PYTHON) scripts/gds_layers.py $(MASKS_BEFORE) $(MASKS_AFTER) --layer-map $(MASKS_LAYER_MAP) \
	  --layer-names $(MASKS_LAYER_NAMES) --threads 4 --report $(MASKS_DIR)/layers.rpt --xor-gds $(MASKS_DIR)/xor.gds \
	  > $(MASKS_DIR)/masks.log 2>&1; status=$$?; \
	[ -s $(MASKS_DIR)/layers.rpt ] && cat $(MASKS_DIR)/layers.rpt || tail -n 20 $(MASKS_DIR)/masks.log; \
	if [ $$status -eq 0 ] && grep -q '^gds_layers: PASS' $(MASKS_DIR)/layers.rpt; then \
	  echo "$@: PASS in $$((SECONDS - start)) s, report in $(MASKS_DIR)/layers.rpt"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s (exit $$status), report in $(MASKS_DIR)/layers.rpt"; exit 1; fi

# Masks of release 1.5 against release 1.4. The grade only swaps cells for their Vt twins in place, so the Vt implant
# layers may change inside the swapped cells and every other layer must stay as it is.

GRADE2_MASKS_BEFORE_GDS ?= build/eco3/layout/final.gds
GRADE2_MASKS_BEFORE_DEF ?= build/eco3/layout/final.def
GRADE2_MASKS_AFTER_GDS  ?= build/grade2/layout/final.gds
GRADE2_MASKS_AFTER_DEF  ?= build/grade2/layout/final.def
GRADE2_MASKS_DIR        ?= build/grade2/checks/masks
GRADE2_MASKS_PYTHON     ?= $(or $(PYTHON_EXE),python3)
GRADE2_MASKS_THREADS    ?= 4
GRADE2_MASKS_PLATFORM    = $(FLOW_HOME)/platforms/asap7
GRADE2_MASKS_LAYER_MAP   ?= $(GRADE2_MASKS_PLATFORM)/KLayout/asap7.lyt
GRADE2_MASKS_LAYER_NAMES ?= $(GRADE2_MASKS_PLATFORM)/KLayout/asap7.lyp
# Macro sizes of every cell that either release may place, RVT included
GRADE2_MASKS_LEFS ?= $(addprefix $(GRADE2_MASKS_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x256.lef fakeram7_128x64.lef)
# SLVT and LVT implants. The kit's RVT cells draw no implant layer.
GRADE2_MASKS_VT_LAYERS ?= 97/0 98/0
# The swaps that the stage applied, which the layouts must hold exactly
GRADE2_MASKS_SWAP_LIST ?= grade2/swaps.csv
GRADE2_MASKS_SELFTEST_DIR ?= build/grade2/checks/masks-selftest

.PHONY: grade2-masks grade2-masks-selftest

# The layouts are compared as they are. Neither is made here, so a missing file fails the target.
grade2-masks:
	@start=$$SECONDS; mkdir -p $(GRADE2_MASKS_DIR); \
	rm -f $(GRADE2_MASKS_DIR)/layers.rpt $(GRADE2_MASKS_DIR)/xor.gds $(GRADE2_MASKS_DIR)/masks.log; \
	$(call need_files,$@,$(GRADE2_MASKS_BEFORE_GDS) $(GRADE2_MASKS_BEFORE_DEF) $(GRADE2_MASKS_AFTER_GDS) \
	  $(GRADE2_MASKS_AFTER_DEF) $(GRADE2_MASKS_LAYER_MAP) $(GRADE2_MASKS_LAYER_NAMES) $(GRADE2_MASKS_LEFS) \
	  $(GRADE2_MASKS_SWAP_LIST)); \
	$(GRADE2_MASKS_PYTHON) -c 'import klayout.db' 2> /dev/null \
	  || { echo "$@: FAIL, $(GRADE2_MASKS_PYTHON) has no klayout module"; exit 1; }; \
	timeout 1800 $(GRADE2_MASKS_PYTHON) scripts/gds_layers.py $(GRADE2_MASKS_BEFORE_GDS) $(GRADE2_MASKS_AFTER_GDS) \
	  --mode vt-swap --before-def $(GRADE2_MASKS_BEFORE_DEF) --after-def $(GRADE2_MASKS_AFTER_DEF) \
	  --swap-list $(GRADE2_MASKS_SWAP_LIST) \
	  $(addprefix --lef ,$(GRADE2_MASKS_LEFS)) --vt-layers $(GRADE2_MASKS_VT_LAYERS) \
	  --layer-map $(GRADE2_MASKS_LAYER_MAP) --layer-names $(GRADE2_MASKS_LAYER_NAMES) --threads $(GRADE2_MASKS_THREADS) \
	  --report $(GRADE2_MASKS_DIR)/layers.rpt --xor-gds $(GRADE2_MASKS_DIR)/xor.gds > $(GRADE2_MASKS_DIR)/masks.log 2>&1; \
	status=$$?; \
	[ -s $(GRADE2_MASKS_DIR)/layers.rpt ] && cat $(GRADE2_MASKS_DIR)/layers.rpt \
	  || tail -n 20 $(GRADE2_MASKS_DIR)/masks.log; \
	if [ $$status -eq 0 ] && grep -q '^gds_layers: PASS' $(GRADE2_MASKS_DIR)/layers.rpt; then \
	  echo "$@: PASS in $$((SECONDS - start)) s, report in $(GRADE2_MASKS_DIR)/layers.rpt"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s (exit $$status), report in $(GRADE2_MASKS_DIR)/layers.rpt"; exit 1; fi

# Good and bad inputs cut from release 1.4 (a 20 um square at the south edge) and streamed by the flow's GDS merge:
# Vt swaps must pass, and a resized cell, a moved cell, a moved wire or a GDS that disagrees with its DEF must fail.
grade2-masks-selftest:
	@start=$$SECONDS; rm -rf $(GRADE2_MASKS_SELFTEST_DIR); mkdir -p $(GRADE2_MASKS_SELFTEST_DIR); \
	$(call need_files,$@,$(GRADE2_MASKS_BEFORE_DEF) $(GRADE2_MASKS_LAYER_MAP) $(GRADE2_MASKS_LEFS)); \
	$(GRADE2_MASKS_PYTHON) -c 'import klayout.db' 2> /dev/null \
	  || { echo "$@: FAIL, $(GRADE2_MASKS_PYTHON) has no klayout module"; exit 1; }; \
	command -v klayout > /dev/null || { echo "$@: FAIL, klayout is not on the PATH"; exit 1; }; \
	timeout 900 $(GRADE2_MASKS_PYTHON) scripts/gds_swap_cases.py --def $(GRADE2_MASKS_BEFORE_DEF) \
	  --work $(GRADE2_MASKS_SELFTEST_DIR) --flow-home $(FLOW_HOME) --python $(GRADE2_MASKS_PYTHON) \
	  > $(GRADE2_MASKS_SELFTEST_DIR)/cases.log 2>&1; status=$$?; \
	grep -A 14 '^case ' $(GRADE2_MASKS_SELFTEST_DIR)/cases.log || tail -n 20 $(GRADE2_MASKS_SELFTEST_DIR)/cases.log; \
	if [ $$status -eq 0 ] && grep -q '^gds_swap_cases: PASS' $(GRADE2_MASKS_SELFTEST_DIR)/cases.log; then \
	  echo "$@: PASS in $$((SECONDS - start)) s, log in $(GRADE2_MASKS_SELFTEST_DIR)/cases.log"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s (exit $$status), log in $(GRADE2_MASKS_SELFTEST_DIR)/cases.log"; exit 1; fi

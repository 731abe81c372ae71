# Release 1.5: sign-off runs, proofs, views, the picture and the project's own checks on its layout

.PHONY: grade2-signoff grade2-checks grade2-equiv grade2-views grade2-image grade2-frozen-trial

GRADE2_SIGNOFF_DIR := build/signoff/grade2

grade2-signoff: grade2 grade2-sources eco3-synth
	$(SIGNOFF_RUN) $(GRADE2_CONFIG) --out $(GRADE2_SIGNOFF_DIR) $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) --no-print-directory grade2-checks || status=1; \
	exit $$status

# The frozen layers in a run of their own, which settles the names that the configuration gives them
grade2-frozen-trial: grade2 grade2-sources
	$(SIGNOFF_RUN) $(GRADE2_CONFIG) --only frozen --out build/signoff-grade2-frozen

# The routed netlist against release 1.4's with no point that differs, and against ECO 3's reference netlist
# (tools/grade2.mk). Sign-off's equivalence and RTL checks prove it again in the whole run.
grade2-equiv: grade2-equiv-release grade2-equiv-reference

# The checks of scripts/checks.mk on release 1.5's layout, with release 1.4's used spares and chain report, since
# the grade keeps both, the spare check with every unused spare as release 1.4 has it, the pin wires and the masks
# against release 1.4
grade2-checks: grade2-sources eco3-sources
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_LAYOUT_DIR=$(GRADE2_LAYOUT) CHECKS_DIR=$(GRADE2_DIR)/checks \
	  FLOORPLAN_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v XPROP_RTL="$(ECO3_RTL_PATHS)" XPROP_NETLIST=$(ECO3_SYNTH)/dhf.v \
	  SCAN_CHAINS_REPORT=$(ECO3_LAYOUT)/reports/scan_chains.rpt USED_SPARES=$(ECO3_USED_SPARES) \
	  SCAN_EN_DIR=$(GRADE2_DIR)/scan-en SIGNOFF_RUN_DIR=$(GRADE2_SIGNOFF_DIR) \
	  SCAN_EN_DEF_KEY=build/grade2/layout/final.def || status=1; \
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(GRADE2_LAYOUT)/final.def SPARE_PLAN=$(ECO2_SPARE_PLAN) \
	  SPARE_REACH_UM=$(ECO2_SPARE_REACH_UM) SPARE_DIR=$(GRADE2_DIR)/checks/spares USED_SPARES=$(ECO3_USED_SPARES) \
	  || status=1; \
	def_sum=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(GRADE2_SIGNOFF_DIR)/report.json build/grade2/layout/final.def 2>/dev/null); \
	if [ -n "$$def_sum" ] && [ "$$(sha256sum < $(GRADE2_LAYOUT)/final.def | cut -d' ' -f1)" = "$$def_sum" ] \
	   && [ -s $(GRADE2_SIGNOFF_DIR)/parasitics/SS.spef ]; then \
	  spef=$(GRADE2_SIGNOFF_DIR)/parasitics/SS.spef; echo "pin wires on sign-off's SS extraction"; \
	else spef=$(GRADE2_RESULTS)/6_final.spef; echo "pin wires on the layout flow's extraction"; fi; \
	$(MAKE) --no-print-directory check-pin-wires PIN_WIRE_DEF=$(GRADE2_LAYOUT)/final.def PIN_WIRE_SPEF=$$spef \
	  PIN_WIRE_BOUND_PS=$(ECO2_PIN_WIRE_BOUND_PS) PIN_WIRE_DIR=$(GRADE2_DIR)/checks/pin-wires || status=1; \
	$(MAKE) --no-print-directory grade2-masks || status=1; \
	if [ $$status -ne 0 ]; then echo "grade2-checks: failed"; exit 1; fi; echo "grade2-checks: all passed"

# Hand-off views of release 1.5, written from its layout at the grade's period and read back
grade2-views: grade2 grade2-sources
	$(MAKE) --no-print-directory views views-check VIEWS_LAYOUT=$(GRADE2_LAYOUT) VIEWS_DIR=$(GRADE2_DIR)/views \
	  VIEWS_MODEL=$(ECO3_SRC)/model/dhf_model.sv VIEWS_SIGNOFF=$(GRADE2_CONFIG) VIEWS_PERIOD_PS=$(GRADE2_PERIOD_PS)

# Picture of release 1.5 with its swapped cells marked
grade2-image: doc/grade2_swaps.png

doc/grade2_swaps.png: $(GRADE2_LAYOUT)/final.def $(GRADE2_SWAPS) scripts/cells_picture.py
	awk -F, '!/^#/ && $$1 != "instance" { print $$1 }' $(GRADE2_SWAPS) > $(GRADE2_DIR)/swapped_cells.txt
	$(PYTHON_EXE) scripts/cells_picture.py --def $< $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) \
	  --highlight $(GRADE2_DIR)/swapped_cells.txt --image $@

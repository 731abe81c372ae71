# ECO 3 (release 1.4): sign-off runs, proofs, slack of the routed layout and the project's own checks on its layout

.PHONY: eco3-bench eco3-early eco3-equiv eco3-slack eco3-signoff eco3-checks

ECO3_BENCH_CHECKS ?= lock,design,bench,coverage

# The patched top testbench with ECO 3's run, in sign-off's simulator
eco3-bench: eco3-sources
	$(SIGNOFF_RUN) $(ECO3_CONFIG) --only $(ECO3_BENCH_CHECKS) --out build/signoff-eco3-bench

# The constraints on the routed netlist of release 1.4, whose used spare flop must be clocked and constrained
eco3-early: eco3-sources $(ECO3_LAYOUT)/final.def
	$(SIGNOFF_RUN) $(ECO3_CONFIG) --early $(ECO3_LAYOUT)/final.def --out build/signoff-eco3-early

# The routed netlist against the reference netlist, and the points where it differs from release 1.3's
# (tools/eco3.mk). Sign-off's equivalence and RTL checks prove it again in the whole run.
eco3-equiv: eco3-equiv-synth eco3-equiv-routed eco3-points

# Negative slack in the final report fails unless tb/pending lists ECO 3's slack check. The router's violations
# already stop make eco3.
eco3-slack: $(ECO3_LAYOUT)/final.def
	@awk '/^(wns|tns) max/ { found++; print; if ($$3 + 0 < 0) bad = 1 } \
	  END { if (found < 2) { print "no slack lines in " FILENAME; exit 2 } exit bad }' $(ECO3_LAYOUT)/reports/6_finish.rpt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qs '^dhf_eco3:slack' tb/pending; then echo "negative slack, listed in tb/pending"; \
	elif [ $$status -eq 1 ]; then echo "negative slack in ECO 3 that tb/pending does not list"; exit 1; \
	elif [ $$status -ne 0 ]; then exit 1; fi

eco3-signoff: eco3 eco3-sources
	$(SIGNOFF_RUN) $(ECO3_CONFIG) --out build/signoff/eco3 $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) --no-print-directory eco3-checks || status=1; \
	exit $$status

# The checks of scripts/checks.mk on release 1.4's layout, with the list of used spares, the spare check, the pin
# wires and the changed masks. The scan chains are release 1.3's with the used spare flop on its chain, as the
# stage's chain report gives them. The four-state run reads the patched RTL and the reference netlist.
ECO3_SIGNOFF_DIR := build/signoff/eco3
ECO3_USED_SPARES := eco3/used_spares.csv

eco3-checks: eco3-sources
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_LAYOUT_DIR=$(ECO3_LAYOUT) CHECKS_DIR=$(ECO3_DIR)/checks \
	  FLOORPLAN_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v XPROP_RTL="$(ECO3_RTL_PATHS)" XPROP_NETLIST=$(ECO3_SYNTH)/dhf.v \
	  SCAN_CHAINS_REPORT=$(ECO3_LAYOUT)/reports/scan_chains.rpt USED_SPARES=$(ECO3_USED_SPARES) \
	  SCAN_EN_DIR=$(ECO3_DIR)/scan-en SIGNOFF_RUN_DIR=$(ECO3_SIGNOFF_DIR) SCAN_EN_DEF_KEY=build/eco3/layout/final.def \
	  || status=1; \
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(ECO3_LAYOUT)/final.def SPARE_PLAN=$(ECO2_SPARE_PLAN) \
	  SPARE_REACH_UM=$(ECO2_SPARE_REACH_UM) SPARE_DIR=$(ECO3_DIR)/checks/spares USED_SPARES=$(ECO3_USED_SPARES) \
	  || status=1; \
	def_sum=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(ECO3_SIGNOFF_DIR)/report.json build/eco3/layout/final.def 2>/dev/null); \
	if [ -n "$$def_sum" ] && [ "$$(sha256sum < $(ECO3_LAYOUT)/final.def | cut -d' ' -f1)" = "$$def_sum" ] \
	   && [ -s $(ECO3_SIGNOFF_DIR)/parasitics/SS.spef ]; then \
	  spef=$(ECO3_SIGNOFF_DIR)/parasitics/SS.spef; echo "pin wires on sign-off's SS extraction"; \
	else spef=$(ECO3_RESULTS)/6_final.spef; echo "pin wires on the layout flow's extraction"; fi; \
	$(MAKE) --no-print-directory check-pin-wires PIN_WIRE_DEF=$(ECO3_LAYOUT)/final.def PIN_WIRE_SPEF=$$spef \
	  PIN_WIRE_BOUND_PS=$(ECO2_PIN_WIRE_BOUND_PS) PIN_WIRE_DIR=$(ECO3_DIR)/checks/pin-wires || status=1; \
	$(MAKE) --no-print-directory eco3-masks || status=1; \
	if [ $$status -ne 0 ]; then echo "eco3-checks: failed"; exit 1; fi; echo "eco3-checks: all passed"

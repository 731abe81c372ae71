# ECO 2 (release 1.3): sign-off runs, slack of the routed layout and the project's own checks on its layout

.PHONY: eco2-early eco2-equiv eco2-slack eco2-signoff eco2-checks

# The constraints on the routed netlist with its spares, whose flops must all be clocked
eco2-early: eco-sources $(ECO2_LAYOUT)/final.def
	$(SIGNOFF_RUN) $(ECO2_CONFIG) --early $(ECO2_LAYOUT)/final.def --out build/signoff-eco2-early

# The routed netlist against release 1.1's (tools/eco2.mk). Sign-off's equivalence and RTL checks prove it against
# ECO 1's synthesized netlist and the patched RTL in the whole run.
eco2-equiv: eco2-equiv-routed

# Negative slack in the final report fails unless tb/pending lists ECO 2's slack check. The router's violations
# already stop make eco2.
eco2-slack: $(ECO2_LAYOUT)/final.def
	@awk '/^(wns|tns) max/ { found++; print; if ($$3 + 0 < 0) bad = 1 } \
	  END { if (found < 2) { print "no slack lines in " FILENAME; exit 2 } exit bad }' $(ECO2_LAYOUT)/reports/6_finish.rpt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qs '^dhf_eco2:slack' tb/pending; then echo "negative slack, listed in tb/pending"; \
	elif [ $$status -eq 1 ]; then echo "negative slack in ECO 2 that tb/pending does not list"; exit 1; \
	elif [ $$status -ne 0 ]; then exit 1; fi

eco2-signoff: eco2 eco-sources
	$(SIGNOFF_RUN) $(ECO2_CONFIG) --out build/signoff/eco2 $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# The checks of scripts/checks.mk on ECO 2's layout, and the spare and pin wire checks. ECO 2 keeps release 1.1's
# scan chains, so the flush takes their lengths from ECO 1's chain report. The pin wires are measured on sign-off's
# SS extraction when its record holds this DEF's checksum, else on the layout flow's own.
ECO2_SIGNOFF_DIR := build/signoff/eco2

eco2-checks: eco-sources
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_LAYOUT_DIR=$(ECO2_LAYOUT) CHECKS_DIR=$(ECO2_DIR)/checks \
	  FLOORPLAN_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v XPROP_RTL="$(ECO_RTL_PATHS)" XPROP_NETLIST=$(ECO_SYNTH)/dhf.v \
	  SCAN_CHAINS_REPORT=$(ECO_LAYOUT)/reports/scan_chains.rpt \
	  SCAN_EN_DIR=$(ECO2_DIR)/scan-en SIGNOFF_RUN_DIR=$(ECO2_SIGNOFF_DIR) SCAN_EN_DEF_KEY=build/eco2/layout/final.def \
	  || status=1; \
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(ECO2_LAYOUT)/final.def SPARE_PLAN=$(ECO2_SPARE_PLAN) \
	  SPARE_REACH_UM=$(ECO2_SPARE_REACH_UM) SPARE_DIR=$(ECO2_DIR)/checks/spares || status=1; \
	def_sum=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(ECO2_SIGNOFF_DIR)/report.json build/eco2/layout/final.def 2>/dev/null); \
	if [ -n "$$def_sum" ] && [ "$$(sha256sum < $(ECO2_LAYOUT)/final.def | cut -d' ' -f1)" = "$$def_sum" ] \
	   && [ -s $(ECO2_SIGNOFF_DIR)/parasitics/SS.spef ]; then \
	  spef=$(ECO2_SIGNOFF_DIR)/parasitics/SS.spef; echo "pin wires on sign-off's SS extraction"; \
	else spef=$(ECO2_RESULTS)/6_final.spef; echo "pin wires on the layout flow's extraction"; fi; \
	$(MAKE) --no-print-directory check-pin-wires PIN_WIRE_DEF=$(ECO2_LAYOUT)/final.def PIN_WIRE_SPEF=$$spef \
	  PIN_WIRE_BOUND_PS=$(ECO2_PIN_WIRE_BOUND_PS) PIN_WIRE_DIR=$(ECO2_DIR)/checks/pin-wires || status=1; \
	$(MAKE) --no-print-directory check-eco2-moves || status=1; \
	if [ $$status -ne 0 ]; then echo "eco2-checks: failed"; exit 1; fi; echo "eco2-checks: all passed"

# The cells of release 1.1 that moved are exactly the first cells of the listed ports
.PHONY: check-eco2-moves
check-eco2-moves:
	@moved=$(ECO2_LAYOUT)/reports/eco2_moved.rpt; ports=$(ECO2_LAYOUT)/reports/eco2_port_cells.rpt; \
	$(call need_files,$@,$$moved $$ports $(ECO2_PORTS)); \
	listed=$$(grep -vc '^#' $(ECO2_PORTS)); placed=$$(awk 'NR > 1' $$ports | wc -l); \
	other=$$(grep -vc '  first cell of a port, to its pin$$' $$moved); \
	missing=$$(grep -v '^#' $(ECO2_PORTS) | while read -r port; do \
	  awk -v port="$$port" 'NR > 1 && $$1 == port { found = 1 } END { exit !found }' $$ports || echo "$$port"; done); \
	moved_ports=$$(awk 'NR > 1 { print $$2 }' $$ports | sort); moved_cells=$$(awk '{ print $$1 }' $$moved | sort); \
	echo "$@: $$listed listed ports, $$placed port cells placed, $$(wc -l < $$moved) cells of release 1.1 moved, $$other for another reason"; \
	if [ $$listed -eq $$placed ] && [ $$other -eq 0 ] && [ -z "$$missing" ] && [ "$$moved_ports" = "$$moved_cells" ]; then \
	  echo "$@: PASS"; else echo "$@: FAIL$${missing:+, ports not moved: $$missing}"; exit 1; fi

# ECO 1: sign-off runs, slack of the routed ECO and the project's own checks on the ECO's layout

ECO_CONFIG := signoff/dhf_eco1.toml
ECO_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_RECORD = $(if $(RECORD),--record)

.PHONY: eco-bench eco-equiv eco-slack eco-signoff eco-checks

eco-bench: eco-sources
	$(SIGNOFF_RUN) $(ECO_CONFIG) --only $(ECO_BENCH_CHECKS) --out build/signoff-eco-bench

# The ECO's routed netlist against the patched RTL: the synthesized netlist is proved against the RTL, and
# sign-off's equivalence check proves the routed netlist against the synthesized one.
eco-equiv: eco-equiv-synth $(ECO_LAYOUT)/final.v eco-sources
	$(SIGNOFF_RUN) $(ECO_CONFIG) --only equiv --out build/signoff-eco-equiv

# Negative slack in the ECO's final report fails unless tb/pending lists the ECO's slack check. The router's
# violations already stop make eco.
eco-slack: $(ECO_LAYOUT)/final.def
	@awk '/^(wns|tns) max/ { found++; print; if ($$3 + 0 < 0) bad = 1 } \
	  END { if (found < 2) { print "no slack lines in " FILENAME; exit 2 } exit bad }' $(ECO_LAYOUT)/reports/6_finish.rpt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qs '^dhf_eco1:slack' tb/pending; then echo "negative slack, listed in tb/pending"; \
	elif [ $$status -eq 1 ]; then echo "negative slack in the ECO that tb/pending does not list"; exit 1; \
	elif [ $$status -ne 0 ]; then exit 1; fi

eco-signoff: eco eco-sources
	$(SIGNOFF_RUN) $(ECO_CONFIG) --out build/signoff/eco1 $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The checks of scripts/checks.mk on the ECO's layout. The starting utilization is the release's floorplan's, so
# the floorplan check reads the release's synthesized netlist.
eco-checks: eco-sources
	$(MAKE) --no-print-directory checks CHECK_LAYOUT_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_DIR)/checks \
	  FLOORPLAN_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v XPROP_RTL="$(ECO_RTL_PATHS)" XPROP_NETLIST=$(ECO_SYNTH)/dhf.v \
	  SCAN_EN_DIR=$(ECO_DIR)/scan-en SIGNOFF_RUN_DIR=build/signoff/eco1 SCAN_EN_DEF_KEY=build/eco/layout/final.def

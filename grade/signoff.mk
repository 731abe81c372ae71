# Speed grade 1.55 GHz: sign-off runs, slack of the routed grade and the project's own checks on its layout

GRADE_BENCH_CHECKS ?= lock,design,bench

.PHONY: grade-bench grade-early grade-slack grade-signoff grade-checks grade-equiv

# The bench at the grade's clock. Mutants and coverage of the unchanged RTL and bench run on release 1.1's
# configuration (eco-bench).
grade-bench: grade-sources
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --only $(GRADE_BENCH_CHECKS) --out build/signoff-grade-bench

# The grade's constraints on the patched synthesized netlist, which needs no layout
grade-early: grade-sources $(ECO_SYNTH)/dhf.v
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --early $(ECO_SYNTH)/dhf.v --out build/signoff-grade-early

# The same run for CI's simulation lane, with no rule to remake its inputs, which CI's first step has made, so that
# it never remakes a stamp beside the build lane
.PHONY: grade-early-made
grade-early-made:
	@[ -s $(ECO_SYNTH)/dhf.v ] && [ -s $(GRADE_DESIGN) ] || { echo "$@: ECO 1's netlist or the grade's description is missing"; exit 1; }
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --early $(ECO_SYNTH)/dhf.v --out build/signoff-grade-early

# The grade's routed netlist against release 1.1's (tools/grade.mk). Sign-off's equivalence check proves it
# against the patched RTL's synthesized netlist in the whole run.
grade-equiv: grade-equiv-routed

# Negative slack in the grade's final report fails unless tb/pending lists the grade's slack check. The router's
# violations already stop make grade.
grade-slack: $(GRADE_LAYOUT)/final.def
	@awk '/^(wns|tns) max/ { found++; print; if ($$3 + 0 < 0) bad = 1 } \
	  END { if (found < 2) { print "no slack lines in " FILENAME; exit 2 } exit bad }' $(GRADE_LAYOUT)/reports/6_finish.rpt; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -qs '^dhf_1g55:slack' tb/pending; then echo "negative slack, listed in tb/pending"; \
	elif [ $$status -eq 1 ]; then echo "negative slack in the grade that tb/pending does not list"; exit 1; \
	elif [ $$status -ne 0 ]; then exit 1; fi

grade-signoff: grade grade-sources $(ECO_SYNTH)/dhf.v
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --out build/signoff/grade $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# The checks of scripts/checks.mk on the grade's layout. The grade keeps release 1.1's scan chains, so the flush
# of the grade's netlist takes their lengths from the ECO's chain report, and the starting utilization is the
# release's floorplan's.
grade-checks: grade-sources
	$(MAKE) --no-print-directory checks CHECK_LAYOUT_DIR=$(GRADE_LAYOUT) CHECKS_DIR=$(GRADE_DIR)/checks \
	  FLOORPLAN_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v XPROP_RTL="$(ECO_RTL_PATHS)" XPROP_NETLIST=$(ECO_SYNTH)/dhf.v \
	  SCAN_CHAINS_REPORT=$(ECO_LAYOUT)/reports/scan_chains.rpt \
	  SCAN_EN_DIR=$(GRADE_DIR)/scan-en SIGNOFF_RUN_DIR=build/signoff/grade SCAN_EN_DEF_KEY=build/grade/layout/final.def

# dalhousie-dhf build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

SIGNOFF ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j 4
CONFIG = signoff/dhf.toml
# Unit trials follow the top's default LANES unless it is given
LANES ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/dhf.sv | head -n 1)

# Sources, in the order design.json lists them
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FOUND = $(wildcard rtl/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# A stamp is rewritten only when the content of its inputs changes, so a stage is redone on new content and never
# on a new date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.$$PPID.new
@if cmp -s $@.$$PPID.new $@; then rm -f $@.$$PPID.new; else mv $@.$$PPID.new $@; fi
endef

.PHONY: FORCE
FORCE:

comma = ,
space = $(subst x,,x x)

include tools/synth.mk
-include tools/layout.mk
-include tools/views.mk
include scripts/checks.mk
include scripts/pin_wires.mk
include scripts/spares.mk
include eco/eco.mk
-include tools/eco.mk
include eco/signoff.mk
include grade/grade.mk
include grade/signoff.mk
-include tools/grade.mk
include grade2/grade2.mk
include grade2/masks.mk
-include tools/grade2.mk
include eco2/eco2.mk
include eco2/signoff.mk
-include tools/eco2.mk
include eco3/eco3.mk
include eco3/signoff.mk
include eco3/masks.mk
-include tools/eco3.mk
include grade2/signoff.mk
include eco4/eco4.mk
-include tools/eco4.mk
include eco4/signoff.mk

# The placed DEF that CI judges early
PLACED_DEF ?= $(or $(LAYOUT_RESULTS),build/layout/results)/3_place.def

.PRECIOUS: build/syn-%/inputs.sha build/syn-%/summary.txt

# Source list
.PHONY: files check-files
files:
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = sys.argv[1:]; \
	  open("design.json", "w").write(json.dumps(d, indent=2) + "\n")' $(RTL_FOUND)

check-files:
	@python3 -c 'import json, sys; listed = json.load(open("design.json"))["files"]; found = sys.argv[1:]; \
	  sys.exit(0 if listed == found else "design.json lists %s, but rtl/ holds %s: run make files" % (listed, found))' $(RTL_FOUND)

# Synthesis
.PHONY: synth synth-units synth-lanes
synth: check-files build/synth/dhf.v build/synth/dhf.sdc

synth-units: check-files build/syn-scatter-L$(LANES)/summary.txt build/syn-pullquad-L$(LANES)/summary.txt build/syn-push/summary.txt
	@for unit in scatter-L$(LANES) pullquad-L$(LANES) push; do echo "== $$unit"; cat build/syn-$$unit/summary.txt; done

synth-lanes: check-files $(foreach lanes,5 6 7 8,build/syn-dhf-L$(lanes)/summary.txt)
	@for lanes in 5 6 7 8; do echo "== LANES $$lanes"; cat build/syn-dhf-L$$lanes/summary.txt; done

# Equivalence of the synthesized netlist and the RTL
.PHONY: equiv
equiv: synth build/equiv/verdict.txt

# Unit testbenches
.PHONY: unit
unit:
	@mkdir -p build; \
	if [ -z "$(wildcard tb/unit/*.mk tb/unit/*_tb.sv)" ]; then echo "no unit testbench in tb/unit"; exit 1; fi; \
	for makefile in $(wildcard tb/unit/*.mk); do \
	  echo "== $$makefile"; \
	  $(MAKE) --no-print-directory -f $$makefile 2>&1 | tee build/unit.log; status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' build/unit.log || grep -q '^UNIT FAIL' build/unit.log; then \
	    echo "$$makefile failed"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory unit-benches

# Sign-off runs
# Mutants and coverage joined the bench checks once every run of the testbench passed.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench early early-placed signoff
bench:
	$(SIGNOFF_RUN) $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench

early: synth
	$(SIGNOFF_RUN) $(CONFIG) --early build/synth/dhf.v

early-placed: $(PLACED_DEF)
	$(SIGNOFF_RUN) $(CONFIG) --early $(PLACED_DEF)

# The whole sign-off runs. The design is one flat level with no hardened partition, so the timing of each run is
# already the block's flat timing, and there is no separate flat-timing step.
# make signoff rebuilds all seven layouts, release 1.0, ECO 1 on it (release 1.1), the speed grade (release 1.2) and
# ECO 2 (release 1.3) on release 1.1, ECO 3 (release 1.4) on release 1.3, and ECO 4 on releases 1.4 and 1.2
# (releases 1.4.1 and 1.2.1), and signs off the two releases in production, 1.4.1 and 1.2.1, side by side at two
# jobs each: at three jobs each the memory in use peaked at 46.4 GB of the machine's 47 (run record 009, no swap
# space), and the timing audit at SS then ran past its time-out (run record 010). SIGNOFF_ALL=1 signs off all seven
# in two lanes. The project's own checks run on all seven layouts either way. RECORD=1 renews runs/signoff.csv from
# the runs. build/signoff/machine.log holds free memory and load once a minute.
SIGNOFF_LANE_JOBS ?= 2
SIGNOFF_ALL ?=

signoff:
	MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_LANE_JOBS=$(SIGNOFF_LANE_JOBS) SIGNOFF_RECORD="$(SIGNOFF_RECORD)" \
	  SIGNOFF_ALL="$(SIGNOFF_ALL)" scripts/signoff_releases.sh

# Slack of the routed layout, from the flow's own final report. Negative slack fails unless tb/pending lists
# the slack check.
.PHONY: layout-slack
layout-slack: $(LAYOUT_REPORTS)/6_finish.rpt
	@awk '/^(wns|tns) max/ { found++; print; if ($$3 + 0 < 0) bad = 1 } \
	  END { if (found < 2) { print "no slack lines in " FILENAME; exit 2 } exit bad }' $<; status=$$?; \
	if [ $$status -eq 1 ] && grep -qs '^dhf:slack' tb/pending; then echo "negative slack, listed in tb/pending"; \
	elif [ $$status -eq 1 ]; then echo "negative slack in $< that tb/pending does not list"; exit 1; \
	elif [ $$status -ne 0 ]; then exit 1; fi

# Layout stages come from tools/layout.mk
ifeq ($(wildcard tools/layout.mk),)
.PHONY: layout layout-check
layout layout-check $(PLACED_DEF):
	@echo "tools/layout.mk is missing, so there is no layout flow"; exit 1
endif

# Quick checks of the configuration
.PHONY: check
check: check-files
	$(SIGNOFF) validate $(CONFIG)
	$(SIGNOFF) validate signoff/dhf.limits.toml
	$(SIGNOFF) validate $(ECO_CONFIG)
	$(SIGNOFF) validate $(GRADE_CONFIG)
	$(SIGNOFF) validate signoff/dhf_1g55.limits.toml
	$(SIGNOFF) validate $(ECO2_CONFIG)
	$(SIGNOFF) validate signoff/dhf_eco2.limits.toml
	$(SIGNOFF) validate $(ECO3_CONFIG)
	$(SIGNOFF) validate signoff/dhf_eco3.limits.toml
	$(SIGNOFF) validate $(ECO4_CONFIG)
	$(SIGNOFF) validate signoff/dhf_eco4.limits.toml
	$(SIGNOFF) validate $(GRADE4_CONFIG)
	$(SIGNOFF) validate signoff/dhf_1g55_eco4.limits.toml
	$(SIGNOFF) lock

# Continuous integration: every step runs, and any failure fails the whole. The build lane makes the layouts in
# their order of descent (eight threads) and starts at once with release 1.0's synthesis and layout, beside the
# patching of the sources and the synthesis of ECO 1, ECO 3 and both ECO 4 variants. Five lanes follow once those
# are made: simulations, the top testbench of release 1.4.1 with coverage and the mutation draw and then its early
# run, proofs, the own checks of releases 1.0 and 1.4.1, and the ECOs' unit benches, proofs and checks. A step
# written STEP@LAYOUT waits until that layout is made (or the sources, for @sources), and fails if it could not be.
# The content stamps are written under a name of each make's own, so that lanes that look at the same stamp at once
# never clash. A lane's log is shown when it ends.
# Steps that make signoff still runs (SIGNOFF_ALL=1 for the bench runs) and CI leaves out:
# - bench, eco-bench, grade-bench and eco3-bench, the top testbench of releases 1.0, 1.1, 1.2 and 1.4: RTL, patches,
#   model and testbench are all held by the lock check, and the benches of releases 1.4.1 and 1.2.1, which CI runs,
#   apply the same patches beneath ECO 4's.
# - the early runs and own checks of releases 1.2, 1.3 and 1.4, and ECO 3's unit benches: CI runs the same checks on
#   releases 1.2.1 and 1.4.1, whose layouts are those of releases 1.2 and 1.4 with the fix in metal, and every
#   build up to them stays in CI.
# The lock check holds the RTL, patches, model and testbenches of the bench runs that leave, but not the design's
# description, the sign-off configurations, the SRAM and clock gate models or the ECOs' make files, so
# ci-dropped-inputs fails if any of those differs from scripts/ci_dropped_inputs.sha256, the content with which the
# dropped runs last passed in make signoff. Renew the list only after such a run.
CI_BUILD_STEPS ?= synth layout layout-slack eco@sources eco-slack eco2 eco2-slack eco3 eco3-slack eco4 eco4-slack \
                  grade grade-slack grade-eco4 grade-eco4-slack
CI_SIM_STEPS ?= ci-dropped-inputs unit eco-unit eco4-bench-unfixed grade-eco4-bench grade-eco4-early-made
CI_BENCH_STEPS ?= eco4-bench eco4-early@eco4
CI_PROOF_STEPS ?= equiv@synth equiv-routed@layout early-placed@layout eco2-equiv@eco2 eco3-equiv-routed@eco3 \
                  eco3-points@eco3 eco4-equiv-routed@eco4 grade-equiv@grade grade-eco4-equiv-routed@grade-eco4
CI_CHECK_STEPS ?= checks@layout eco4-checks@eco4
CI_ECO_STEPS ?= eco4-unit eco3-equiv-synth eco4-equiv-synth grade-eco4-equiv-synth eco-checks@eco eco-equiv@eco \
                grade-eco4-checks@grade-eco4
CI_STEPS = $(CI_BUILD_STEPS) $(CI_SIM_STEPS) $(CI_BENCH_STEPS) $(CI_PROOF_STEPS) $(CI_CHECK_STEPS) $(CI_ECO_STEPS)

ci_lane = for entry in $(1); do \
	    step=$${entry%@*}; layout=$${entry\#*@}; start=$$SECONDS; echo "=== $$step"; \
	    if [ "$$layout" != "$$entry" ]; then \
	      until [ -e build/ci-made-$$layout ] || [ -e build/ci-failed-$$layout ]; do sleep 10; done; fi; \
	    if [ "$$layout" != "$$entry" ] && [ -e build/ci-failed-$$layout ]; then \
	      echo "=== $$step failed in $$((SECONDS - start)) s: $$layout was not made"; \
	    elif $(MAKE) --no-print-directory $$step; then echo "=== $$step passed in $$((SECONDS - start)) s"; \
	      touch build/ci-made-$$step; \
	    else echo "=== $$step failed in $$((SECONDS - start)) s"; touch build/ci-failed-$$step; fi; \
	  done

CI_LANES = build sim bench proof check eco

.PHONY: ci-dropped-inputs
ci-dropped-inputs:
	@sha256sum --check --strict scripts/ci_dropped_inputs.sha256 || \
	  { echo "inputs of the bench runs that CI leaves out have changed: run them (make bench eco-bench) and renew the list"; exit 1; }

.PHONY: ci
ci:
	@mkdir -p build; rm -f build/ci-*.log build/ci-made-* build/ci-failed-*; ci_start=$$SECONDS; \
	( if $(MAKE) --no-print-directory eco-sources grade-sources eco3-sources eco4-sources grade-eco4-sources \
	     eco-synth eco3-synth eco4-synth grade-eco4-synth > build/ci-sources.log 2>&1; \
	  then touch build/ci-made-sources; else touch build/ci-failed-sources; fi ) & sources=$$!; \
	( $(call ci_lane,$(CI_BUILD_STEPS)); echo "=== lane ends at $$((SECONDS - ci_start)) s" ) > build/ci-build.log 2>&1 & build=$$!; \
	wait $$sources; \
	if [ -e build/ci-failed-sources ]; then cat build/ci-sources.log; echo "the patched sources could not be made"; \
	  wait $$build; cat build/ci-build.log; exit 1; fi; \
	echo "patched sources and synthesis of ECO 1, ECO 3 and ECO 4 in $$((SECONDS - ci_start)) s"; \
	( $(call ci_lane,$(CI_SIM_STEPS)); echo "=== lane ends at $$((SECONDS - ci_start)) s" ) > build/ci-sim.log 2>&1 & sim=$$!; \
	( $(call ci_lane,$(CI_BENCH_STEPS)); echo "=== lane ends at $$((SECONDS - ci_start)) s" ) > build/ci-bench.log 2>&1 & bench=$$!; \
	( $(call ci_lane,$(CI_PROOF_STEPS)); echo "=== lane ends at $$((SECONDS - ci_start)) s" ) > build/ci-proof.log 2>&1 & proof=$$!; \
	( $(call ci_lane,$(CI_CHECK_STEPS)); echo "=== lane ends at $$((SECONDS - ci_start)) s" ) > build/ci-check.log 2>&1 & check=$$!; \
	( $(call ci_lane,$(CI_ECO_STEPS)); echo "=== lane ends at $$((SECONDS - ci_start)) s" ) > build/ci-eco.log 2>&1 & eco=$$!; \
	wait $$build $$sim $$bench $$proof $$check $$eco; \
	logs="$(foreach lane,$(CI_LANES),build/ci-$(lane).log)"; \
	cat $$logs; \
	passed=$$(cat $$logs | grep -c '^=== .* passed in '); \
	failures=$$(cat $$logs | sed -n 's/^=== \([^ ]*\) failed in .*/\1/p' | tr '\n' ' '); \
	failed=$$(echo $$failures | wc -w); \
	if [ $$((passed + failed)) -ne $(words $(CI_STEPS)) ]; then echo "only $$((passed + failed)) of $(words $(CI_STEPS)) steps reported"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "failed: $$failures"; fi; \
	echo "$$passed passed, $$failed failed in $$((SECONDS - ci_start)) s"; \
	[ $$failed -eq 0 ]

# Synthesis, simulation and equivalence rules, included by the top Makefile

GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
SYNTH_VERSION = $(shell $(GATESYN) --version 2>&1 | head -n 1)

# Tools that the build runs
.PHONY: check-tools
check-tools:
	@missing=; for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "not installed:$$missing"; exit 1; fi

# Whole design
# LANES is left at the RTL default here, because sign-off compares the netlist with the RTL as written. The run
# goes to build/synth/run, and the netlist and SDC are copied out only when their content changed, so that the
# layout is not redone for a netlist that came out the same.
build/synth/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) design.json constraints/dhf_func.sdc tools/synth.tcl tools/synth.mk,$(SYNTH_VERSION))

# The sources are copied first, so that the proof reads exactly what synthesis read while the RTL moves on.
SYNTH_SOURCES = $(addprefix build/synth/run/source/,$(RTL_FILES))

build/synth/run.stamp: build/synth/inputs.sha
	rm -rf build/synth/run
	mkdir -p build/synth/run/source
	cp --parents $(RTL_FILES) build/synth/run/source/
	$(GATESYN) tools/synth.tcl build/synth/run dhf - constraints/dhf_func.sdc $(SYNTH_SOURCES) > build/synth/synth.log 2>&1 \
	  || { tail -n 30 build/synth/synth.log; exit 1; }
	$(call synth_warnings,build/synth/synth.log)
	@grep -h 'Warning' build/synth/synth.log || true
	@grep -h 'FLOW-04[0-2]' build/synth/synth.log
	@cat build/synth/run/summary.txt
	$(call slvt_cap,build/synth/run/summary.txt)
	touch $@

build/synth/dhf.v: build/synth/run.stamp
	cmp -s build/synth/run/dhf.v $@ || cp build/synth/run/dhf.v $@

build/synth/dhf.sdc: build/synth/run.stamp
	cmp -s constraints/dhf_func.sdc $@ || cp constraints/dhf_func.sdc $@

# Trials: build/syn-NAME[-LLANES]/summary.txt, NAME being dhf or a unit
trial_name = $(firstword $(subst -L, ,$*))
trial_lanes = $(or $(word 2,$(subst -L, ,$*)),-)
trial_top = $(if $(filter dhf,$(trial_name)),dhf,dhf_$(subst pullquad,pull_quad,$(trial_name)))
trial_sdc = $(if $(filter dhf,$(trial_name)),constraints/dhf_func.sdc,constraints/dhf_unit.sdc)

build/syn-%/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(trial_sdc) tools/synth.tcl tools/synth.mk,$(SYNTH_VERSION) $* $(LEAK_PRICE))

build/syn-%/summary.txt: build/syn-%/inputs.sha
	$(GATESYN) tools/synth.tcl build/syn-$* $(trial_top) $(trial_lanes) $(trial_sdc) $(RTL_FILES) > build/syn-$*/synth.log 2>&1 \
	  || { tail -n 30 build/syn-$*/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' build/syn-$*/synth.log | sed 's/^/$* /'

# SLVT may make up at most SLVT_CAP of all cells
SLVT_CAP ?= 0.28
slvt_cap = @awk -v cap=$(SLVT_CAP) '$$1 == "slvt_share" { share = $$2 } \
	END { if (share == "" || share > cap) { print "SLVT share " share " is over " cap; exit 1 } }' $(1)

# Warnings that must not pass: a constraint that names nothing, a latch, a clock that reaches no register
synth_warnings = @! grep -E 'SDC-00[23]|latch' $(1) | grep -v 'Note: \[SDC-002\] [0-9]* more' \
	|| { echo "synthesis warnings above must be fixed"; exit 1; }

# Unit testbenches that no makefile in tb/unit runs. The mutant makefile runs benches only on mutated copies of the
# RTL, so it takes none of them off this list.
UNIT_MAKEFILES = $(filter-out tb/unit/mutants.mk,$(wildcard tb/unit/*.mk))
UNIT_BENCHES = $(foreach bench,$(wildcard tb/unit/*_tb.sv),$(if $(UNIT_MAKEFILES),$(if $(shell grep -l $(notdir $(bench)) $(UNIT_MAKEFILES)),,$(bench)),$(bench)))

.PHONY: unit-benches
unit-benches:
	@mkdir -p build/unit; failed=; \
	for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  $(POPPY) sim $(wildcard model/*.sv) $$bench $(RTL_FILES) sim/*.v --top $$name --threads 4 --seed 1 > build/unit/$$name.log 2>&1; status=$$?; \
	  echo "$$name: $$(tail -n 1 build/unit/$$name.log)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' build/unit/$$name.log || grep -q '^UNIT FAIL' build/unit/$$name.log; then \
	    failed="$$failed $$name"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "unit testbenches failed:$$failed (logs in build/unit)"; exit 1; }

# Proof of the synthesized netlist against the RTL
# The checker refuses inputs in its own folder and paths through a link, so it runs in the real folder with its
# inputs one level below.
EQUIV_LIBS = $(shell cat build/synth/run/libraries.txt)
EQUIV_BOXES = $(filter %SEQ_LVT_SS_nldm_220123.lib %fakeram7_64x256.lib %fakeram7_128x64.lib,$(EQUIV_LIBS))

build/equiv/verdict.txt: build/synth/run.stamp build/synth/dhf.v
	rm -rf build/equiv
	mkdir -p build/equiv/in
	cp build/synth/dhf.v build/equiv/in/dhf.v
	cp -r build/synth/run/stages build/equiv/in/stages
	$(GATESYN) ref --top dhf $(addprefix --lib ,$(EQUIV_BOXES)) -o build/equiv/in/ref.v \
	  --findings build/equiv/in/findings.txt $(SYNTH_SOURCES) > build/equiv/ref.log 2>&1 || { tail -n 20 build/equiv/ref.log; exit 1; }
	{ echo "input_paths: [in/ref.v, in/dhf.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > build/equiv/job.yaml
	cd "$$(cd build/equiv && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

# Proof of the routed netlist against the RTL
# Scan is held off. scan_out, which the RTL ties low and the routed netlist drives from the chains, is taken off the
# reference and turned into an inner wire of a copy of the netlist.
EQUIV_ROUTED_NETLIST ?= build/layout/final.v
# Repair gives some flops the SLVT flavour, which synthesis never picks.
EQUIV_ROUTED_LIBS = $(EQUIV_LIBS) $(subst SEQ_LVT,SEQ_SLVT,$(filter %SEQ_LVT_SS_nldm_220123.lib,$(EQUIV_LIBS)))

.PHONY: equiv-routed
equiv-routed: build/equiv-routed/verdict.txt

build/equiv-routed/verdict.txt: build/synth/run.stamp $(EQUIV_ROUTED_NETLIST)
	rm -rf build/equiv-routed
	mkdir -p build/equiv-routed/in
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, ports = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1); \
	  text, wires = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", " wire [15:0] scan_out;", text, count=1, flags=re.M); \
	  sys.exit("scan_out not found in the port list and declarations of " + sys.argv[1]) if (ports, wires) != (1, 1) else None; \
	  open(sys.argv[2], "w").write(text)' $(EQUIV_ROUTED_NETLIST) build/equiv-routed/in/dhf.v
	cp -r build/synth/run/stages build/equiv-routed/in/stages
	$(GATESYN) ref --top dhf $(addprefix --lib ,$(EQUIV_BOXES)) --remove-port scan_out -o build/equiv-routed/in/ref.v \
	  --findings build/equiv-routed/in/findings.txt $(SYNTH_SOURCES) > build/equiv-routed/ref.log 2>&1 \
	  || { tail -n 20 build/equiv-routed/ref.log; exit 1; }
	{ echo "input_paths: [in/ref.v, in/dhf.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_ROUTED_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > build/equiv-routed/job.yaml
	cd "$$(cd build/equiv-routed && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

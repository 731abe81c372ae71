# Speed grade 1.55 GHz of release 1.4 in Vt swaps alone (release 1.5): settings, the design description at the
# grade's period, sign-off's parasitics of release 1.4, the tables of the analysis and the slack gate

GRADE2_DIR       := build/grade2
GRADE2_CONFIG    := signoff/dhf_1g55_eco3.toml
GRADE2_DESIGN    := $(GRADE2_DIR)/design.json
GRADE2_LAYOUT    := $(abspath $(GRADE2_DIR)/layout)
GRADE2_RESULTS   := $(GRADE2_LAYOUT)/results
GRADE2_PERIOD_PS := 645

# Release 1.4's layout as make rebuilds it. This file is read before eco3/eco3.mk, so the paths are spelled out here.
GRADE2_START_LAYOUT  := $(abspath build/eco3/layout)
GRADE2_START_RESULTS := $(GRADE2_START_LAYOUT)/results
GRADE2_START_DEF_SHA := 4804cdca

# The committed swap list, which the stage applies
GRADE2_SWAPS := grade2/swaps.csv

# Sign-off's parasitics of release 1.4, on which the swaps are chosen. They hold for release 1.5 as well, since no
# wire changes. GRADE2_PARASITICS may name another folder with the same SS, TT and FF files, e.g. those of a whole
# sign-off run of release 1.4. Its run's report.json must list release 1.4's final DEF with the present checksum, or,
# while that run still goes on, the DEF that its layout export read must have it.
GRADE2_PARASITICS_OUT := build/signoff-eco3-parasitics
GRADE2_PARASITICS ?= $(GRADE2_PARASITICS_OUT)/parasitics

# Margins of the swap choice, in ps. The layout flow's extraction reads the failing paths of release 1.4 up to 12 ps
# slower than sign-off's where they keep an LVT gate to swap, and CI's slack gate reads the flow's. With 12 ps over
# sign-off's parasitics every such path meets on both, and the gate lists only the hole counters' paths, which are SLVT
# throughout. Release 1.2's 5 ps left 9 more endpoints negative on the flow's extraction. Hold keeps the release's
# 5 ps at FF.
GRADE2_SETUP_MARGIN_PS ?= 12
GRADE2_HOLD_MARGIN_PS ?= 5
GRADE2_ROUNDS ?= 40

# Masters that no swap may take, the layout flow's own list
GRADE2_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# Release 1.4's patched design with the grade's core clock, which the testbench and the power workload take
$(GRADE2_DESIGN): build/eco3/design.json grade2/grade2.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); period = int(sys.argv[3]) / 1000.0; \
	  clocks = [c for c in d["clocks"] if c["port"] == "clk"]; \
	  sys.exit("no clk in " + sys.argv[1]) if len(clocks) != 1 else None; \
	  clocks[0]["period_ns"] = period; clocks[0]["target_ns"] = period; \
	  open(sys.argv[2], "w").write(json.dumps(d, indent=2) + "\n")' $< $@ $(GRADE2_PERIOD_PS)

.PHONY: grade2-sources
grade2-sources: eco3-sources $(GRADE2_DESIGN)

# Sign-off's parasitics of release 1.4, in a run of their own
.PHONY: grade2-parasitics
grade2-parasitics: $(GRADE2_PARASITICS_OUT)/parasitics/SS.spef

$(GRADE2_PARASITICS_OUT)/parasitics/SS.spef: $(GRADE2_START_LAYOUT)/final.def
	$(MAKE) --no-print-directory eco3-sources
	$(SIGNOFF_RUN) signoff/dhf_eco3.toml --only parasitics --out $(GRADE2_PARASITICS_OUT)

# The parasitics must be release 1.4's: the run's report lists the final DEF that it extracted
grade2_check_parasitics = python3 scripts/grade2_inputs.py parasitics --folder $(GRADE2_PARASITICS) \
  --def $(GRADE2_START_LAYOUT)/final.def --key build/eco3/layout/final.def

# The slack gate on the layout flow's extraction of release 1.5. An endpoint negative there passes only where
# signoff/pending lists it under a project key with both figures and the cause.
GRADE2_TIMING := $(GRADE2_DIR)/timing
GRADE2_MODES_CORNERS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

.PHONY: grade2-slack
grade2-slack: $(foreach run,$(GRADE2_MODES_CORNERS),$(GRADE2_TIMING)/$(run).summary)
	python3 scripts/grade2_slack.py $(GRADE2_TIMING) --runs $(GRADE2_MODES_CORNERS) --pending signoff/pending

# Tables of the analysis, with the swaps that grade2-swaps chose, and the rows of signoff/pending that the estimate
# asks for
.PHONY: grade2-report
grade2-report: grade2-analysis grade2-estimate grade2-groups
	python3 scripts/grade2_report.py $(GRADE2_DIR)/analysis --choice $(GRADE2_DIR)/choice --swaps $(GRADE2_SWAPS) \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --margin-ps $(GRADE2_SETUP_MARGIN_PS) \
	  --out $(GRADE2_DIR)/analysis/report.md --pending-out $(GRADE2_DIR)/analysis/pending.txt

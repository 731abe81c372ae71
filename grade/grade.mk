# Speed grade 1.55 GHz (release 1.2): the design description of the grade and the sign-off runs on it. The
# function is release 1.1's, so the grade reads the patched sources of eco/eco.mk.

GRADE_DIR       := build/grade
GRADE_CONFIG    := signoff/dhf_1g55.toml
GRADE_DESIGN    := $(GRADE_DIR)/design.json
GRADE_LAYOUT    := $(abspath $(GRADE_DIR)/layout)
GRADE_RESULTS   := $(GRADE_LAYOUT)/results
# Core period of the grade in ps, as the constraints take it
GRADE_PERIOD_PS := 645

# The patched design's description with the grade's core clock, which the testbench and the power workload take
$(GRADE_DESIGN): $(ECO_DESIGN) grade/grade.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); period = int(sys.argv[3]) / 1000.0; \
	  clocks = [c for c in d["clocks"] if c["port"] == "clk"]; \
	  sys.exit("no clk in " + sys.argv[1]) if len(clocks) != 1 else None; \
	  clocks[0]["period_ns"] = period; clocks[0]["target_ns"] = period; \
	  open(sys.argv[2], "w").write(json.dumps(d, indent=2) + "\n")' $< $@ $(GRADE_PERIOD_PS)

.PHONY: grade-sources grade-start-timing
grade-sources: eco-sources $(GRADE_DESIGN)

# Release 1.1's routed layout timed at the grade's period, with sign-off's extraction, the start of the analysis
grade-start-timing: grade-sources
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --only timing -D layout=$(ECO_DIR)/layout --out build/signoff-grade-start

# Hand-off views of the grade, written from its layout at the grade's period and read back
.PHONY: grade-views
grade-views: grade grade-sources
	$(MAKE) --no-print-directory views views-check VIEWS_LAYOUT=$(GRADE_LAYOUT) VIEWS_DIR=$(GRADE_DIR)/views \
	  VIEWS_MODEL=$(ECO_SRC)/model/dhf_model.sv VIEWS_SIGNOFF=$(GRADE_CONFIG) VIEWS_PERIOD_PS=$(GRADE_PERIOD_PS)

# Tables of the analysis and the leakage of the grade's cell changes
.PHONY: grade-report
grade-report: grade-analysis $(GRADE_LAYOUT)/final.def
	python3 scripts/grade_report.py $(GRADE_ANALYSIS) --period-ps $(GRADE_PERIOD_PS) --out $(GRADE_ANALYSIS)/report.rst \
	  --changes $(GRADE_LAYOUT)/reports/grade_cell_changes.rpt --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM
	@cat $(GRADE_ANALYSIS)/report.rst

# Picture of the grade's layout with its swapped and resized cells marked
PYTHON_EXE ?= python3
.PHONY: grade-image
grade-image: doc/grade_cells.png

doc/grade_cells.png: $(GRADE_LAYOUT)/final.def scripts/cells_picture.py
	awk 'NR > 1 && ($$NF == "swap" || $$NF == "resized") { print $$1 }' $(GRADE_LAYOUT)/reports/grade_cell_changes.rpt \
	  > $(GRADE_DIR)/changed_cells.txt
	$(PYTHON_EXE) scripts/cells_picture.py --def $< $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) \
	  --highlight $(GRADE_DIR)/changed_cells.txt --image $@

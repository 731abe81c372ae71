# Speed grade 1.55 GHz: analysis of release 1.1's routed layout at the grade's period and the grade's stage on it,
# with laypnr on OpenROAD-flow-scripts. Included by the top Makefile after grade/grade.mk.

GRADE_THREADS  := 4

# Corner libraries of the layout flow, with the SRAMs'
grade_libs = $(shell $(ECO_FLOW) -s print-$(1) | sed -n 's/^$(1): //p')
GRADE_LIBS_SS = $(call grade_libs,SLOW_LIB_FILES)
GRADE_LIBS_FF = $(call grade_libs,FAST_LIB_FILES)
GRADE_LIBS_TT = $(call grade_libs,TC_NLDM_LIB_FILES) $(call grade_libs,ADDITIONAL_LIBS)

# Analysis: release 1.1's routed layout at 645 ps in both modes at SS, TT and FF, on sign-off's extraction. The FF
# runs give the hold margin of each cell on a failing setup path at SS.
GRADE_ANALYSIS := $(GRADE_DIR)/analysis
GRADE_ANALYSIS_ODB ?= $(ECO_RESULTS)/6_final.odb
GRADE_ANALYSIS_SPEF ?= build/signoff-grade-start/parasitics
# One SPEF for every corner in place of sign-off's, e.g. the layout's own extraction of release 1.1
GRADE_ANALYSIS_SPEF_FILE ?=
# Paths under this slack count as failing for the lists of cells, in ps
GRADE_ANALYSIS_LIMIT_PS ?= 0

.PHONY: grade-analysis
grade-analysis: $(foreach mode,func shift,$(foreach corner,SS TT FF,$(GRADE_ANALYSIS)/$(mode)_$(corner).summary))
	@for file in $^; do echo "== $$(basename $$file .summary)"; cat $$file; done

$(GRADE_ANALYSIS)/%.summary: flow/grade_analysis.tcl tools/views_timer.tcl
	@mkdir -p $(@D)
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	case $$corner in SS) libs="$(GRADE_LIBS_SS)";; FF) libs="$(GRADE_LIBS_FF)";; TT) libs="$(GRADE_LIBS_TT)";; esac; \
	cells=; ends=; [ $$corner = FF ] && cells=$(GRADE_ANALYSIS)/$${mode}_SS.failing_cells.tsv \
	  && ends=$(GRADE_ANALYSIS)/$${mode}_SS.failing_ends.tsv; \
	[ -z "$$cells" ] || [ -s $$cells ] || cells=; [ -z "$$ends" ] || [ -s $$ends ] || ends=; \
	ODB=$(GRADE_ANALYSIS_ODB) LIBERTY_FILES="$$libs" SPEF=$(or $(GRADE_ANALYSIS_SPEF_FILE),$(GRADE_ANALYSIS_SPEF)/$$corner.spef) \
	  LIMIT_PS=$(GRADE_ANALYSIS_LIMIT_PS) \
	  SDC=$$(if [ $$mode = func ]; then echo $(abspath constraints/dhf_func.sdc); else echo $(abspath constraints/dhf_shift.sdc); fi) \
	  MODE=$$mode CORNER=$$corner PERIOD_PS=$(GRADE_PERIOD_PS) REPORT_DIR=$(GRADE_ANALYSIS) CELLS=$$cells ENDS=$$ends \
	  TIMER_TCL=tools/views_timer.tcl THREADS=$(GRADE_THREADS) \
	  $(LAYPNR) -no_init -exit flow/grade_analysis.tcl > $(GRADE_ANALYSIS)/$*.log 2>&1 \
	  || { tail -n 20 $(GRADE_ANALYSIS)/$*.log; exit 1; }

# The FF runs read the cells that the SS run found
$(GRADE_ANALYSIS)/func_FF.summary: $(GRADE_ANALYSIS)/func_SS.summary
$(GRADE_ANALYSIS)/shift_FF.summary: $(GRADE_ANALYSIS)/shift_SS.summary

# The grade's stage on release 1.1's routed database as make rebuilds it. Its final DEF must carry release 1.1's
# checksum, so that the grade never edits another layout.
GRADE_START_DEF_SHA := 3821bd4e
# Setup margin of the Vt swaps and of any sizing after them, and the hold margin at FF, in ps
GRADE_SETUP_MARGIN ?= 5
GRADE_HOLD_MARGIN ?= 5
GRADE_VT_ROUNDS ?= 30
GRADE_SDC := $(GRADE_RESULTS)/grade_0_start.sdc
# The stage's settings join its stamp, so that other edits of this file redo nothing
GRADE_STAGE_SETTINGS = period $(GRADE_PERIOD_PS) setup $(GRADE_SETUP_MARGIN) hold $(GRADE_HOLD_MARGIN) rounds $(GRADE_VT_ROUNDS)

GRADE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  WORK_HOME=$(GRADE_LAYOUT) \
  RESULTS_DIR=$(GRADE_RESULTS) \
  LOG_DIR=$(GRADE_LAYOUT)/logs \
  REPORTS_DIR=$(GRADE_LAYOUT)/reports \
  OBJECTS_DIR=$(GRADE_LAYOUT)/objects \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/dhf.v) \
  SDC_FILE=$(GRADE_SDC) \
  GRADE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  GRADE_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) \
  GRADE_HOLD_MARGIN=$(GRADE_HOLD_MARGIN) \
  GRADE_VT_ROUNDS=$(GRADE_VT_ROUNDS) \
  GRADE_SETUP_TCL=$(abspath tools/grade_setup.tcl) \
  GRADE_HOLD_TCL=$(abspath tools/grade_hold.tcl) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*'

.PHONY: grade grade-start grade-route

grade: $(GRADE_LAYOUT)/final.def $(GRADE_LAYOUT)/final.v $(GRADE_LAYOUT)/final.gds

# The stage is redone when the content of its inputs changes
$(GRADE_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_LAYOUT)/final.def constraints/dhf_func.sdc constraints/dhf_shift.sdc flow/grade.tcl \
	  flow/final.tcl flow/shift_mode.tcl tools/grade_setup.tcl tools/grade_hold.tcl,$(GRADE_STAGE_SETTINGS))

# The grade's constraints: the functional file read at the grade's period on the built tree. The shift mode and
# the final report read the same file.
$(GRADE_RESULTS)/grade_0_start.odb: $(GRADE_DIR)/inputs.sha $(ECO_LAYOUT)/final.def $(ECO_RESULTS)/6_final.odb
	@sum=$$(sha256sum < $(ECO_LAYOUT)/final.def | cut -c1-8); \
	if [ "$$sum" != "$(GRADE_START_DEF_SHA)" ]; then \
	  echo "grade: the start layout's DEF has sha256 $$sum..., not release 1.1's $(GRADE_START_DEF_SHA)..., so the grade stops"; exit 1; fi
	rm -rf $(GRADE_LAYOUT)
	mkdir -p $(GRADE_RESULTS) $(GRADE_LAYOUT)/logs $(GRADE_LAYOUT)/reports $(GRADE_LAYOUT)/objects
	{ echo "# Generated by make grade from constraints/dhf_func.sdc: the functional mode at the grade's period"; \
	  echo "set ::dhf_clk_period $(GRADE_PERIOD_PS)"; \
	  echo "set ::clock_tree_built 1"; \
	  cat constraints/dhf_func.sdc; \
	  echo "set_propagated_clock [all_clocks]"; } > $(GRADE_SDC)
	cp $(GRADE_SDC) $(GRADE_RESULTS)/1_2_yosys.sdc
	cp $(ECO_RESULTS)/6_final.odb $@

grade-start: $(GRADE_RESULTS)/grade_0_start.odb

$(GRADE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/grade_0_start.odb
	$(GRADE_FLOW) run RUN_SCRIPT=$(abspath flow/grade.tcl) RUN_LOG_NAME_STEM=grade_route > /dev/null \
	  || { grep -E 'ERROR|GRD' $(GRADE_LAYOUT)/logs/grade_route.log | tail -n 20; exit 1; }
	@grep -E '^\[(INFO|ERROR) GRD|^Grade timing|^worst slack|^tns' $(GRADE_LAYOUT)/logs/grade_route.log | tail -n 60
	@test -s $@ || { echo "grade: no routed database, see $(GRADE_LAYOUT)/logs/grade_route.log"; exit 1; }

grade-route: $(GRADE_RESULTS)/5_route.odb

$(GRADE_RESULTS)/6_final.odb: $(GRADE_RESULTS)/5_route.odb
	$(GRADE_FLOW) do-finish

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.odb
	$(GRADE_FLOW) do-gds

$(GRADE_LAYOUT)/final.def: $(GRADE_RESULTS)/6_final.odb
	cp $(GRADE_RESULTS)/6_final.def $@

$(GRADE_LAYOUT)/final.v: $(GRADE_RESULTS)/6_final.odb
	cp $(GRADE_RESULTS)/6_final.v $@

$(GRADE_LAYOUT)/final.gds: $(GRADE_RESULTS)/6_final.gds
	cp $< $@

# Equivalence of the grade's routed netlist with release 1.1's, register by register and with scan in both, since
# the grade changes only cells' sizes and Vt and adds buffers
GRADE_EQUIV := $(GRADE_DIR)/equiv
GRADE_EQUIV_LIBS = $(shell cat $(ECO_SYNTH)/run/libraries.txt) \
  $(subst SEQ_LVT,SEQ_SLVT,$(filter %SEQ_LVT_SS_nldm_220123.lib,$(shell cat $(ECO_SYNTH)/run/libraries.txt)))

.PHONY: grade-equiv-routed
grade-equiv-routed: $(GRADE_EQUIV)/verdict.txt

$(GRADE_EQUIV)/verdict.txt: $(ECO_LAYOUT)/final.v $(GRADE_LAYOUT)/final.v
	rm -rf $(GRADE_EQUIV)
	mkdir -p $(GRADE_EQUIV)/in
	cp $(ECO_LAYOUT)/final.v $(GRADE_EQUIV)/in/release.v
	cp $(GRADE_LAYOUT)/final.v $(GRADE_EQUIV)/in/grade.v
	{ echo "input_paths: [in/release.v, in/grade.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(GRADE_EQUIV_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(GRADE_EQUIV)/job.yaml
	cd "$$(cd $(GRADE_EQUIV) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

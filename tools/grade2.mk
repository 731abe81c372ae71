# Speed grade 1.55 GHz of release 1.4 (release 1.5) with laypnr on OpenROAD-flow-scripts: the analysis of release
# 1.4 at the grade's period, the choice of Vt swaps, the stage and its timing. Included after grade2/grade2.mk.

GRADE2_THREADS := 4

# One laypnr session a mode and corner. $(1) is the script, $(2) the log, and the rest comes from the environment.
grade2_session = $(LAYPNR) -no_init -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

grade2_libs = $(if $(filter SS,$(1)),$(GRADE_LIBS_SS),$(if $(filter FF,$(1)),$(GRADE_LIBS_FF),$(GRADE_LIBS_TT)))
grade2_sdc = $(abspath constraints/dhf_$(1).sdc)

# Analysis: release 1.4's routed layout at 645 ps in both modes at SS, TT and FF, on the layout flow's extraction
# (flow) and on sign-off's (signoff), by the grade's analysis script. The FF runs give the hold margin of every cell
# and endpoint on a failing setup path at SS.
GRADE2_ANALYSIS := $(GRADE2_DIR)/analysis
GRADE2_ANALYSIS_RUNS := $(foreach extraction,flow signoff,$(foreach run,$(GRADE2_MODES_CORNERS),\
  $(GRADE2_ANALYSIS)/$(extraction)/$(run).summary))

.PHONY: grade2-analysis grade2-analysis-flow grade2-analysis-signoff
grade2-analysis: grade2-analysis-flow grade2-analysis-signoff grade2-paths
grade2-analysis-flow: $(filter $(GRADE2_ANALYSIS)/flow/%,$(GRADE2_ANALYSIS_RUNS))
grade2-analysis-signoff: $(filter $(GRADE2_ANALYSIS)/signoff/%,$(GRADE2_ANALYSIS_RUNS))

$(GRADE2_ANALYSIS)/flow/%.summary: flow/grade_analysis.tcl tools/views_timer.tcl $(GRADE2_START_LAYOUT)/final.def
	$(call grade2_analysis_run,$*,$(@D),$(GRADE2_START_RESULTS)/6_final.spef)

$(GRADE2_ANALYSIS)/signoff/%.summary: flow/grade_analysis.tcl tools/views_timer.tcl $(GRADE2_START_LAYOUT)/final.def \
                                      $(GRADE2_PARASITICS)/SS.spef
	$(grade2_check_parasitics)
	$(call grade2_analysis_run,$*,$(@D),$(abspath $(GRADE2_PARASITICS))/$$corner.spef)

# $(1) is the mode and corner, $(2) the folder, $(3) the SPEF, in which $$corner stands for the corner. The FF runs
# read the cells and endpoints that the SS run found failing.
grade2_analysis_run = @mkdir -p $(2); \
	mode=$(word 1,$(subst _, ,$(1))); corner=$(word 2,$(subst _, ,$(1))); cells=; ends=; \
	if [ $$corner = FF ]; then cells=$(2)/$${mode}_SS.failing_cells.tsv; ends=$(2)/$${mode}_SS.failing_ends.tsv; \
	  [ -s $$cells ] || cells=; [ -s $$ends ] || ends=; fi; \
	spef=$(3); echo "analysis $(1) on $$spef"; \
	ODB=$(GRADE2_START_RESULTS)/6_final.odb LIBERTY_FILES="$(call grade2_libs,$(word 2,$(subst _, ,$(1))))" \
	  SPEF=$$spef LIMIT_PS=0 \
	  SDC=$(call grade2_sdc,$(word 1,$(subst _, ,$(1)))) MODE=$$mode CORNER=$$corner PERIOD_PS=$(GRADE2_PERIOD_PS) \
	  REPORT_DIR=$(2) CELLS=$$cells ENDS=$$ends TIMER_TCL=tools/views_timer.tcl THREADS=$(GRADE2_THREADS) \
	  $(call grade2_session,flow/grade_analysis.tcl,$(2)/$(1).log)

$(GRADE2_ANALYSIS)/flow/func_FF.summary: $(GRADE2_ANALYSIS)/flow/func_SS.summary
$(GRADE2_ANALYSIS)/flow/shift_FF.summary: $(GRADE2_ANALYSIS)/flow/shift_SS.summary
$(GRADE2_ANALYSIS)/signoff/func_FF.summary: $(GRADE2_ANALYSIS)/signoff/func_SS.summary
$(GRADE2_ANALYSIS)/signoff/shift_FF.summary: $(GRADE2_ANALYSIS)/signoff/shift_SS.summary

# The failing setup paths of the analysis, functional mode at SS, each with its slack by estimate once every LVT gate
# on it that a swap may take is SLVT
grade2_env = LIBERTY_FILES="$(call grade2_libs,$(1))" TIMER_TCL=tools/views_timer.tcl THREADS=$(GRADE2_THREADS) \
  PERIOD_PS=$(GRADE2_PERIOD_PS) DONT_USE='$(GRADE2_DONT_USE)' USED_SPARES=eco3/used_spares.csv

.PHONY: grade2-paths
grade2-paths: $(GRADE2_ANALYSIS)/flow/func_SS.paths.tsv $(GRADE2_ANALYSIS)/signoff/func_SS.paths.tsv

$(GRADE2_ANALYSIS)/flow/func_SS.paths.tsv: flow/grade2_paths.tcl flow/grade2_cells.tcl $(GRADE2_START_LAYOUT)/final.def
	@mkdir -p $(@D)
	ODB=$(GRADE2_START_RESULTS)/6_final.odb SPEF=$(GRADE2_START_RESULTS)/6_final.spef SDC=$(call grade2_sdc,func) \
	  PATHS=$@.new PATH_CELLS=$(@D)/func_SS.path_cells.tsv $(call grade2_env,SS) \
	  $(call grade2_session,flow/grade2_paths.tcl,$(@D)/func_SS.paths.log)
	mv $@.new $@

$(GRADE2_ANALYSIS)/signoff/func_SS.paths.tsv: flow/grade2_paths.tcl flow/grade2_cells.tcl $(GRADE2_START_LAYOUT)/final.def \
                                              $(GRADE2_PARASITICS)/SS.spef
	$(grade2_check_parasitics)
	@mkdir -p $(@D)
	ODB=$(GRADE2_START_RESULTS)/6_final.odb SPEF=$(GRADE2_PARASITICS)/SS.spef SDC=$(call grade2_sdc,func) \
	  PATHS=$@.new PATH_CELLS=$(@D)/func_SS.path_cells.tsv $(call grade2_env,SS) \
	  $(call grade2_session,flow/grade2_paths.tcl,$(@D)/func_SS.paths.log)
	mv $@.new $@

# The swaps, chosen on sign-off's parasitics: LVT to SLVT on the setup paths under the margin at SS, then hold at FF
# in both modes, each in a session of its own. A hold path under the margin takes back its swapped gates, which the
# next pass may not choose. The passes end when hold takes nothing back.
GRADE2_CHOICE := $(GRADE2_DIR)/choice
GRADE2_PASSES ?= 5

.PHONY: grade2-swaps
grade2-swaps: $(GRADE2_START_LAYOUT)/final.def $(GRADE2_PARASITICS)/SS.spef
	$(grade2_check_parasitics)
	rm -rf $(GRADE2_CHOICE)
	mkdir -p $(GRADE2_CHOICE)
	touch $(GRADE2_CHOICE)/barred.txt
	@for pass in $$(seq 1 $(GRADE2_PASSES)); do \
	  echo "pass $$pass"; before=$$(wc -l < $(GRADE2_CHOICE)/barred.txt); \
	  ODB=$(GRADE2_START_RESULTS)/6_final.odb SPEF=$(GRADE2_PARASITICS)/SS.spef SDC=$(call grade2_sdc,func) \
	    SETUP_MARGIN_PS=$(GRADE2_SETUP_MARGIN_PS) ROUNDS=$(GRADE2_ROUNDS) BARRED=$(GRADE2_CHOICE)/barred.txt \
	    CHOICE=$(GRADE2_CHOICE)/choice.tsv STUCK=$(GRADE2_CHOICE)/stuck.tsv $(call grade2_env,SS) \
	    $(call grade2_session,flow/grade2_swaps.tcl,$(GRADE2_CHOICE)/setup_$$pass.log); \
	  grep -h 'FLW-202' $(GRADE2_CHOICE)/setup_$$pass.log; \
	  for mode in func shift; do \
	    ODB=$(GRADE2_START_RESULTS)/6_final.odb SPEF=$(GRADE2_PARASITICS)/FF.spef SDC=$(call grade2_sdc,$$mode) \
	      CHOICE=$(GRADE2_CHOICE)/choice.tsv HOLD_MARGIN_PS=$(GRADE2_HOLD_MARGIN_PS) BARRED=$(GRADE2_CHOICE)/barred.txt \
	      HOLD_CELLS=$(GRADE2_CHOICE)/hold_$$mode.tsv $(call grade2_env,FF) \
	      $(call grade2_session,flow/grade2_hold.tcl,$(GRADE2_CHOICE)/hold_$${mode}_$$pass.log); \
	    grep -h 'FLW-204' $(GRADE2_CHOICE)/hold_$${mode}_$$pass.log | sed "s/^/$$mode: /"; \
	  done; \
	  [ $$(wc -l < $(GRADE2_CHOICE)/barred.txt) -eq $$before ] && break; \
	  [ $$pass -lt $(GRADE2_PASSES) ] || { echo "grade2-swaps: hold still takes swaps back after $$pass passes"; exit 1; }; \
	done
	python3 scripts/grade2_swaps.py $(GRADE2_CHOICE)/choice.tsv --command "make grade2-swaps" -o $(GRADE2_SWAPS)

# The committed list applied in the session alone to release 1.4's layout and timed on both extractions, as an
# estimate of release 1.5 before its stage runs
.PHONY: grade2-estimate
grade2-estimate: $(foreach extraction,flow signoff,$(foreach run,$(GRADE2_MODES_CORNERS),\
  $(GRADE2_ANALYSIS)/swapped-$(extraction)/$(run).summary))
	@for file in $^; do echo "== $$file"; cat $$file; done

$(GRADE2_ANALYSIS)/swapped-flow/%.summary: $(GRADE2_SWAPS) flow/grade2_timing.tcl flow/grade2_cells.tcl \
                                           $(GRADE2_START_LAYOUT)/final.def
	$(call grade2_timing_run,$*,$(@D),$(GRADE2_START_RESULTS)/6_final.odb,$(GRADE2_START_RESULTS)/6_final.spef,$(GRADE2_SWAPS))

$(GRADE2_ANALYSIS)/swapped-signoff/%.summary: $(GRADE2_SWAPS) flow/grade2_timing.tcl flow/grade2_cells.tcl \
                                              $(GRADE2_START_LAYOUT)/final.def $(GRADE2_PARASITICS)/SS.spef
	$(grade2_check_parasitics)
	$(call grade2_timing_run,$*,$(@D),$(GRADE2_START_RESULTS)/6_final.odb,$(abspath $(GRADE2_PARASITICS))/$$corner.spef,$(GRADE2_SWAPS))

# $(1) mode and corner, $(2) folder, $(3) database, $(4) SPEF ($$corner for the corner), $(5) swap list or nothing
grade2_timing_run = @mkdir -p $(2); \
	mode=$(word 1,$(subst _, ,$(1))); corner=$(word 2,$(subst _, ,$(1))); spef=$(4); echo "timing $(1) on $$spef"; \
	ODB=$(3) SPEF=$$spef SDC=$(call grade2_sdc,$(word 1,$(subst _, ,$(1)))) MODE=$$mode CORNER=$$corner \
	  REPORT_DIR=$(2) SWAPS=$(5) $(call grade2_env,$(word 2,$(subst _, ,$(1)))) \
	  $(call grade2_session,flow/grade2_timing.tcl,$(2)/$(1).log)

# The stage on release 1.4's routed database as make rebuilds it. Its final DEF must carry release 1.4's checksum,
# so that the grade never edits another layout.
GRADE2_SDC := $(GRADE2_RESULTS)/grade2_0_start.sdc
GRADE2_STAGE_SETTINGS = period $(GRADE2_PERIOD_PS) dont-use $(GRADE2_DONT_USE)

GRADE2_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  WORK_HOME=$(GRADE2_LAYOUT) \
  RESULTS_DIR=$(GRADE2_RESULTS) \
  LOG_DIR=$(GRADE2_LAYOUT)/logs \
  REPORTS_DIR=$(GRADE2_LAYOUT)/reports \
  OBJECTS_DIR=$(GRADE2_LAYOUT)/objects \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/dhf.v) \
  SDC_FILE=$(GRADE2_SDC) \
  GRADE2_PERIOD_PS=$(GRADE2_PERIOD_PS) \
  GRADE2_SWAPS=$(abspath $(GRADE2_SWAPS)) \
  USED_SPARES=$(abspath eco3/used_spares.csv) \
  DONT_USE='$(GRADE2_DONT_USE)' \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*'

.PHONY: grade2 grade2-start grade2-route

grade2: $(GRADE2_LAYOUT)/final.def $(GRADE2_LAYOUT)/final.v $(GRADE2_LAYOUT)/final.gds

$(GRADE2_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(GRADE2_START_LAYOUT)/final.def $(GRADE2_SWAPS) eco3/used_spares.csv constraints/dhf_func.sdc \
	  flow/grade2.tcl flow/grade2_cells.tcl flow/final.tcl,$(GRADE2_STAGE_SETTINGS))

$(GRADE2_RESULTS)/grade2_0_start.odb: $(GRADE2_DIR)/inputs.sha $(GRADE2_START_LAYOUT)/final.def \
                                      $(GRADE2_START_RESULTS)/6_final.odb
	@sum=$$(sha256sum < $(GRADE2_START_LAYOUT)/final.def | cut -c1-8); \
	if [ "$$sum" != "$(GRADE2_START_DEF_SHA)" ]; then \
	  echo "grade2: the start layout's DEF has sha256 $$sum..., not release 1.4's $(GRADE2_START_DEF_SHA)..., so the grade stops"; \
	  exit 1; fi
	rm -rf $(GRADE2_LAYOUT)
	mkdir -p $(GRADE2_RESULTS) $(GRADE2_LAYOUT)/logs $(GRADE2_LAYOUT)/reports $(GRADE2_LAYOUT)/objects
	{ echo "# Generated by make grade2 from constraints/dhf_func.sdc: the functional mode at the grade's period"; \
	  echo "set ::dhf_clk_period $(GRADE2_PERIOD_PS)"; \
	  echo "set ::clock_tree_built 1"; \
	  cat constraints/dhf_func.sdc; \
	  echo "set_propagated_clock [all_clocks]"; } > $(GRADE2_SDC)
	cp $(GRADE2_SDC) $(GRADE2_RESULTS)/1_2_yosys.sdc
	cp $(GRADE2_START_RESULTS)/6_final.odb $@

grade2-start: $(GRADE2_RESULTS)/grade2_0_start.odb

$(GRADE2_RESULTS)/5_route.odb: $(GRADE2_RESULTS)/grade2_0_start.odb
	$(GRADE2_FLOW) run RUN_SCRIPT=$(abspath flow/grade2.tcl) RUN_LOG_NAME_STEM=grade2_swaps > /dev/null \
	  || { grep -E 'ERROR|FLW' $(GRADE2_LAYOUT)/logs/grade2_swaps.log | tail -n 20; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR) FLW' $(GRADE2_LAYOUT)/logs/grade2_swaps.log | tail -n 20
	@test -s $@ || { echo "grade2: no database, see $(GRADE2_LAYOUT)/logs/grade2_swaps.log"; exit 1; }

grade2-route: $(GRADE2_RESULTS)/5_route.odb

$(GRADE2_RESULTS)/6_final.odb: $(GRADE2_RESULTS)/5_route.odb
	$(GRADE2_FLOW) do-finish

$(GRADE2_RESULTS)/6_final.gds: $(GRADE2_RESULTS)/6_final.odb
	$(GRADE2_FLOW) do-gds

# The final DEF must be release 1.4's, line for line, but for the listed masters
$(GRADE2_LAYOUT)/final.def: $(GRADE2_RESULTS)/6_final.odb scripts/grade2_compare.py
	python3 scripts/grade2_compare.py $(GRADE2_START_LAYOUT)/final.def $(GRADE2_RESULTS)/6_final.def --swaps $(GRADE2_SWAPS)
	cp $(GRADE2_RESULTS)/6_final.def $@

$(GRADE2_LAYOUT)/final.v: $(GRADE2_RESULTS)/6_final.odb
	cp $(GRADE2_RESULTS)/6_final.v $@

$(GRADE2_LAYOUT)/final.gds: $(GRADE2_RESULTS)/6_final.gds
	cp $< $@

# Timing of release 1.5 in both modes at SS, TT and FF, one session each, on the layout flow's extraction of its own
# final database, which the slack gate reads
.PHONY: grade2-timing
grade2-timing: $(foreach run,$(GRADE2_MODES_CORNERS),$(GRADE2_TIMING)/$(run).summary)
	@for file in $^; do echo "== $$file"; cat $$file; done

$(GRADE2_TIMING)/%.summary: $(GRADE2_LAYOUT)/final.def flow/grade2_timing.tcl flow/grade2_cells.tcl
	$(call grade2_timing_run,$*,$(@D),$(GRADE2_RESULTS)/6_final.odb,$(GRADE2_RESULTS)/6_final.spef,)

# The ports whose first cells ECO 2 moved to their pins, with camera B's valid input, whose port buffer release 1.2
# sized, and the registers that ECO 3's fix reaches, at SS and FF before and after the swaps, on both extractions
GRADE2_GROUP_PORTS = $(shell grep -v '^\#' eco2/ports.txt) cam_b_valid
GRADE2_GROUP_RUNS := $(foreach extraction,flow signoff,$(foreach state,start swapped,$(foreach corner,SS FF,\
  $(GRADE2_ANALYSIS)/groups/$(extraction)_$(state)_$(corner).tsv)))

.PHONY: grade2-groups
grade2-groups: $(GRADE2_GROUP_RUNS)

$(GRADE2_ANALYSIS)/groups/%.tsv: flow/grade2_groups.tcl flow/grade2_cells.tcl eco2/ports.txt eco3/timing_groups.txt \
                                 $(GRADE2_SWAPS) $(GRADE2_START_LAYOUT)/final.def
	@mkdir -p $(@D)
	@extraction=$(word 1,$(subst _, ,$*)); state=$(word 2,$(subst _, ,$*)); corner=$(word 3,$(subst _, ,$*)); \
	if [ $$extraction = signoff ]; then $(grade2_check_parasitics) > /dev/null || exit 1; \
	  spef=$(abspath $(GRADE2_PARASITICS))/$$corner.spef; else spef=$(GRADE2_START_RESULTS)/6_final.spef; fi; \
	swaps=; [ $$state = swapped ] && swaps=$(GRADE2_SWAPS); \
	echo "groups $* on $$spef"; \
	ODB=$(GRADE2_START_RESULTS)/6_final.odb SPEF=$$spef SDC=$(call grade2_sdc,func) SWAPS=$$swaps \
	  PORT_NAMES="$(GRADE2_GROUP_PORTS)" REGISTER_GROUPS=eco3/timing_groups.txt REPORT=$@ \
	  LIBERTY_FILES="$$(if [ $$corner = SS ]; then echo '$(GRADE_LIBS_SS)'; else echo '$(GRADE_LIBS_FF)'; fi)" \
	  TIMER_TCL=tools/views_timer.tcl THREADS=$(GRADE2_THREADS) PERIOD_PS=$(GRADE2_PERIOD_PS) \
	  DONT_USE='$(GRADE2_DONT_USE)' USED_SPARES=eco3/used_spares.csv \
	  $(call grade2_session,flow/grade2_groups.tcl,$(@D)/$*.log)

# Release 1.5's routed netlist against release 1.4's, register by register with scan in both. A swap changes no
# function, so no point may differ.
GRADE2_EQUIV := $(GRADE2_DIR)/equiv-release
GRADE2_EQUIV_LIBS = $(ECO3_EQUIV_ROUTED_LIBS)

.PHONY: grade2-equiv-release grade2-equiv-reference
grade2-equiv-release: $(GRADE2_EQUIV)/verdict.txt

$(GRADE2_EQUIV)/verdict.txt: $(ECO3_LAYOUT)/final.v $(GRADE2_LAYOUT)/final.v
	rm -rf $(GRADE2_EQUIV)
	mkdir -p $(GRADE2_EQUIV)/in
	cp $(ECO3_LAYOUT)/final.v $(GRADE2_EQUIV)/in/release14.v
	cp $(GRADE2_LAYOUT)/final.v $(GRADE2_EQUIV)/in/release15.v
	{ echo "input_paths: [in/release14.v, in/release15.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(GRADE2_EQUIV_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(GRADE2_EQUIV)/job.yaml
	cd "$$(cd $(GRADE2_EQUIV) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

# Release 1.5's routed netlist against ECO 3's reference netlist, the unused spares taken out by release 1.4's list
GRADE2_EQUIV_REFERENCE := $(GRADE2_DIR)/equiv-reference

grade2-equiv-reference: $(GRADE2_EQUIV_REFERENCE)/verdict.txt

$(GRADE2_EQUIV_REFERENCE)/verdict.txt: $(GRADE2_LAYOUT)/final.v $(ECO3_SYNTH)/dhf.v eco3/used_spares.csv \
                                       scripts/proof_netlist.py
	rm -rf $(GRADE2_EQUIV_REFERENCE)
	mkdir -p $(GRADE2_EQUIV_REFERENCE)/in
	python3 scripts/proof_netlist.py $(ECO3_SYNTH)/dhf.v --no-scan-out -o $(GRADE2_EQUIV_REFERENCE)/in/ref.v
	python3 scripts/proof_netlist.py $(GRADE2_LAYOUT)/final.v --used eco3/used_spares.csv --no-scan-out \
	  -o $(GRADE2_EQUIV_REFERENCE)/in/dhf.v
	cp -r $(ECO3_SYNTH)/run/stages $(GRADE2_EQUIV_REFERENCE)/in/stages
	{ echo "input_paths: [in/ref.v, in/dhf.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(GRADE2_EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(GRADE2_EQUIV_REFERENCE)/job.yaml
	cd "$$(cd $(GRADE2_EQUIV_REFERENCE) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

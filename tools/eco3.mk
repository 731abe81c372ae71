# ECO 3 (release 1.4): synthesis of the patched RTL with the block's synthesis script (gatesyn) as the ECO's
# reference netlist, and its proof against the patched RTL (eqcheck). Included by the top Makefile after
# eco3/eco3.mk. The metal-only stage on release 1.3's routed database follows below.

ECO3_SYNTH := $(ECO3_DIR)/synth

$(ECO3_SYNTH)/inputs.sha: $(ECO3_DIR)/src.stamp FORCE
	$(call content_stamp,$(ECO3_RTL_PATHS) constraints/dhf_func.sdc tools/synth.tcl tools/eco3.mk,$(SYNTH_VERSION))

$(ECO3_SYNTH)/run.stamp: $(ECO3_SYNTH)/inputs.sha
	rm -rf $(ECO3_SYNTH)/run
	mkdir -p $(ECO3_SYNTH)/run
	$(GATESYN) tools/synth.tcl $(ECO3_SYNTH)/run dhf - constraints/dhf_func.sdc $(ECO3_RTL_PATHS) > $(ECO3_SYNTH)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO3_SYNTH)/synth.log; exit 1; }
	$(call synth_warnings,$(ECO3_SYNTH)/synth.log)
	@cat $(ECO3_SYNTH)/run/summary.txt
	$(call slvt_cap,$(ECO3_SYNTH)/run/summary.txt)
	touch $@

$(ECO3_SYNTH)/dhf.v: $(ECO3_SYNTH)/run.stamp
	cmp -s $(ECO3_SYNTH)/run/dhf.v $@ || cp $(ECO3_SYNTH)/run/dhf.v $@

.PHONY: eco3-synth
eco3-synth: $(ECO3_SYNTH)/dhf.v

# Proof of the reference netlist against the patched RTL, as for the release's synthesis
ECO3_SYNTH_EQUIV := $(ECO3_DIR)/equiv-synth
ECO3_EQUIV_LIBS = $(shell cat $(ECO3_SYNTH)/run/libraries.txt)
ECO3_EQUIV_BOXES = $(filter %SEQ_LVT_SS_nldm_220123.lib %fakeram7_64x256.lib %fakeram7_128x64.lib,$(ECO3_EQUIV_LIBS))

.PHONY: eco3-equiv-synth
eco3-equiv-synth: $(ECO3_SYNTH_EQUIV)/verdict.txt

$(ECO3_SYNTH_EQUIV)/verdict.txt: $(ECO3_SYNTH)/run.stamp $(ECO3_SYNTH)/dhf.v
	rm -rf $(ECO3_SYNTH_EQUIV)
	mkdir -p $(ECO3_SYNTH_EQUIV)/in
	cp $(ECO3_SYNTH)/dhf.v $(ECO3_SYNTH_EQUIV)/in/dhf.v
	cp -r $(ECO3_SYNTH)/run/stages $(ECO3_SYNTH_EQUIV)/in/stages
	$(GATESYN) ref --top dhf $(addprefix --lib ,$(ECO3_EQUIV_BOXES)) -o $(ECO3_SYNTH_EQUIV)/in/ref.v \
	  --findings $(ECO3_SYNTH_EQUIV)/in/findings.txt $(ECO3_RTL_PATHS) > $(ECO3_SYNTH_EQUIV)/ref.log 2>&1 \
	  || { tail -n 20 $(ECO3_SYNTH_EQUIV)/ref.log; exit 1; }
	{ echo "input_paths: [in/ref.v, in/dhf.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(ECO3_EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(ECO3_SYNTH_EQUIV)/job.yaml
	cd "$$(cd $(ECO3_SYNTH_EQUIV) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

# The metal-only stage on release 1.3's routed database as make rebuilds it. Its final DEF must carry release 1.3's
# checksum, so that the fix never edits another layout.
ECO3_START_DEF_SHA := ba729e34
ECO3_LAYOUT  := $(abspath $(ECO3_DIR)/layout)
ECO3_RESULTS := $(ECO3_LAYOUT)/results
ECO3_FIX     := eco3/fix.csv

ECO3_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  WORK_HOME=$(ECO3_LAYOUT) \
  RESULTS_DIR=$(ECO3_RESULTS) \
  LOG_DIR=$(ECO3_LAYOUT)/logs \
  REPORTS_DIR=$(ECO3_LAYOUT)/reports \
  OBJECTS_DIR=$(ECO3_LAYOUT)/objects \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/dhf.v) \
  SDC_FILE=$(ECO3_RESULTS)/eco3_0_start.sdc \
  ECO3_FIX=$(abspath $(ECO3_FIX)) \
  ECO3_START_CHAINS=$(ECO_LAYOUT)/reports/scan_chains.rpt \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*'

.PHONY: eco3 eco3-start eco3-route

eco3: $(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.v $(ECO3_LAYOUT)/final.gds

$(ECO3_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(ECO2_LAYOUT)/final.def $(ECO_LAYOUT)/reports/scan_chains.rpt $(ECO3_FIX) flow/eco3.tcl flow/final.tcl flow/shift_mode.tcl \
	  flow/global_route.tcl,)

$(ECO3_RESULTS)/eco3_0_start.odb: $(ECO3_DIR)/inputs.sha $(ECO2_LAYOUT)/final.def $(ECO2_RESULTS)/6_final.odb
	@sum=$$(sha256sum < $(ECO2_LAYOUT)/final.def | cut -c1-8); \
	if [ "$$sum" != "$(ECO3_START_DEF_SHA)" ]; then \
	  echo "eco3: the start layout's DEF has sha256 $$sum..., not release 1.3's $(ECO3_START_DEF_SHA)..., so ECO 3 stops"; exit 1; fi
	rm -rf $(ECO3_LAYOUT)
	mkdir -p $(ECO3_RESULTS) $(ECO3_LAYOUT)/logs $(ECO3_LAYOUT)/reports $(ECO3_LAYOUT)/objects
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/eco3_0_start.sdc
	cp $(ECO2_RESULTS)/1_2_yosys.sdc $(ECO3_RESULTS)/1_2_yosys.sdc
	cp $(ECO2_RESULTS)/6_final.odb $@

eco3-start: $(ECO3_RESULTS)/eco3_0_start.odb

$(ECO3_RESULTS)/5_route.odb: $(ECO3_RESULTS)/eco3_0_start.odb
	$(ECO3_FLOW) run RUN_SCRIPT=$(abspath flow/eco3.tcl) RUN_LOG_NAME_STEM=eco3_route > /dev/null \
	  || { grep -E 'ERROR|ECO' $(ECO3_LAYOUT)/logs/eco3_route.log | tail -n 20; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR) ECO' $(ECO3_LAYOUT)/logs/eco3_route.log | tail -n 40
	@test -s $@ || { echo "eco3: no routed database, see $(ECO3_LAYOUT)/logs/eco3_route.log"; exit 1; }

eco3-route: $(ECO3_RESULTS)/5_route.odb

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/5_route.odb
	$(ECO3_FLOW) do-finish

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.odb
	$(ECO3_FLOW) do-gds

$(ECO3_LAYOUT)/final.def: $(ECO3_RESULTS)/6_final.odb
	cp $(ECO3_RESULTS)/6_final.def $@

$(ECO3_LAYOUT)/final.v: $(ECO3_RESULTS)/6_final.odb
	cp $(ECO3_RESULTS)/6_final.v $@

$(ECO3_LAYOUT)/final.gds: $(ECO3_RESULTS)/6_final.gds
	cp $< $@

# Timing of releases 1.3 and 1.4 in both modes at SS, TT and FF, each corner in a session of its own, on the
# layout flow's extraction: the block's worst slack and that of the registers whose paths the fix changes
ECO3_TIMING := $(ECO3_DIR)/timing
ECO3_TIMING_GROUPS := eco3/timing_groups.txt
ECO3_TIMING_RUNS := $(foreach release,1.3 1.4,$(foreach mode,func shift,$(foreach corner,SS TT FF,\
  $(ECO3_TIMING)/$(release)_$(mode)_$(corner).tsv)))

.PHONY: eco3-timing
eco3-timing: $(ECO3_TIMING_RUNS)
	@{ head -n 1 $(firstword $^) | sed 's/^/release\t/'; \
	  for file in $^; do release=$$(basename $$file | cut -d_ -f1); tail -n +2 $$file | sed "s/^/$$release\t/"; done; } \
	  | tee $(ECO3_TIMING)/summary.tsv

$(ECO3_TIMING)/%.tsv: flow/eco3_timing.tcl tools/views_timer.tcl $(ECO3_TIMING_GROUPS) $(ECO3_LAYOUT)/final.def
	@mkdir -p $(@D)
	release=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); corner=$$(echo $* | cut -d_ -f3); \
	case $$release in 1.3) results=$(ECO2_RESULTS);; 1.4) results=$(ECO3_RESULTS);; esac; \
	case $$corner in SS) libs="$(GRADE_LIBS_SS)";; FF) libs="$(GRADE_LIBS_FF)";; TT) libs="$(GRADE_LIBS_TT)";; esac; \
	ODB=$$results/6_final.odb SPEF=$$results/6_final.spef LIBERTY_FILES="$$libs" MODE=$$mode CORNER=$$corner \
	  SDC=$$(if [ $$mode = func ]; then echo $(abspath constraints/dhf_func.sdc); else echo $(abspath constraints/dhf_shift.sdc); fi) \
	  REGISTER_GROUPS=$(abspath $(ECO3_TIMING_GROUPS)) REPORT=$@.new TIMER_TCL=tools/views_timer.tcl THREADS=4 \
	  $(LAYPNR) -no_init -exit flow/eco3_timing.tcl > $(ECO3_TIMING)/$*.log 2>&1 \
	  || { tail -n 20 $(ECO3_TIMING)/$*.log; exit 1; }
	mv $@.new $@

# Release 1.4's routed netlist against the reference netlist, with the unused spares taken out by the list of used
# ones and scan held in its functional mode
ECO3_EQUIV := $(ECO3_DIR)/equiv-routed
ECO3_EQUIV_ROUTED_LIBS = $(ECO3_EQUIV_LIBS) $(subst SEQ_LVT,SEQ_SLVT,$(filter %SEQ_LVT_SS_nldm_220123.lib,$(ECO3_EQUIV_LIBS)))

.PHONY: eco3-equiv-routed
eco3-equiv-routed: $(ECO3_EQUIV)/verdict.txt

$(ECO3_EQUIV)/verdict.txt: $(ECO3_LAYOUT)/final.v $(ECO3_SYNTH)/dhf.v eco3/used_spares.csv scripts/proof_netlist.py
	rm -rf $(ECO3_EQUIV)
	mkdir -p $(ECO3_EQUIV)/in
	python3 scripts/proof_netlist.py $(ECO3_SYNTH)/dhf.v --no-scan-out -o $(ECO3_EQUIV)/in/ref.v
	python3 scripts/proof_netlist.py $(ECO3_LAYOUT)/final.v --used eco3/used_spares.csv --no-scan-out \
	  -o $(ECO3_EQUIV)/in/dhf.v
	cp -r $(ECO3_SYNTH)/run/stages $(ECO3_EQUIV)/in/stages
	{ echo "input_paths: [in/ref.v, in/dhf.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(ECO3_EQUIV_ROUTED_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(ECO3_EQUIV)/job.yaml
	cd "$$(cd $(ECO3_EQUIV) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

# Release 1.4's routed netlist against release 1.3's, register by register with scan in both: the points that
# differ must be exactly those of eco3/points.txt
ECO3_POINTS := $(ECO3_DIR)/points

.PHONY: eco3-points
eco3-points: $(ECO3_POINTS)/verdict.txt

$(ECO3_POINTS)/verdict.txt: $(ECO2_LAYOUT)/final.v $(ECO3_LAYOUT)/final.v eco3/points.txt scripts/eco3_points.py
	rm -rf $(ECO3_POINTS)
	mkdir -p $(ECO3_POINTS)/in
	cp $(ECO2_LAYOUT)/final.v $(ECO3_POINTS)/in/release13.v
	cp $(ECO3_LAYOUT)/final.v $(ECO3_POINTS)/in/release14.v
	{ echo "input_paths: [in/release13.v, in/release14.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(ECO3_EQUIV_ROUTED_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "report_json: report.json"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 1000"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(ECO3_POINTS)/job.yaml
	cd "$$(cd $(ECO3_POINTS) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  echo "eqcheck exit $$?" > exit.txt
	python3 scripts/eco3_points.py $(ECO3_POINTS)/report.json --expect eco3/points.txt --exit-file $(ECO3_POINTS)/exit.txt \
	  | tee $(ECO3_POINTS)/verdict.txt.new
	mv $(ECO3_POINTS)/verdict.txt.new $@

# Global-route congestion that the databases of releases 1.3 and 1.4 hold, against the layout flow's adjusted
# capacities. The edges over capacity must be the same in both.
ECO3_CONGESTION := $(ECO3_DIR)/congestion

.PHONY: eco3-congestion
eco3-congestion: $(ECO2_LAYOUT)/final.def $(ECO3_LAYOUT)/final.def flow/route_congestion.tcl
	@mkdir -p $(ECO3_CONGESTION)
	for release in 1.3 1.4; do \
	  case $$release in 1.3) odb=$(ECO2_RESULTS)/6_final.odb;; 1.4) odb=$(ECO3_RESULTS)/6_final.odb;; esac; \
	  ODB=$$odb REPORT=$(ECO3_CONGESTION)/$$release.rpt THREADS=4 \
	    FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	    MIN_CLK_ROUTING_LAYER=M5 $(LAYPNR) -no_init -exit flow/route_congestion.tcl > $(ECO3_CONGESTION)/$$release.log 2>&1 \
	    || { tail -n 20 $(ECO3_CONGESTION)/$$release.log; exit 1; }; \
	  grep -h '^Global-route overflow' $(ECO3_CONGESTION)/$$release.log | sed "s/^/release $$release: /"; \
	done
	@grep -h bbox $(ECO3_CONGESTION)/1.3.rpt | sort > $(ECO3_CONGESTION)/1.3.edges; \
	grep -h bbox $(ECO3_CONGESTION)/1.4.rpt | sort > $(ECO3_CONGESTION)/1.4.edges; \
	if cmp -s $(ECO3_CONGESTION)/1.3.edges $(ECO3_CONGESTION)/1.4.edges; then echo "eco3-congestion: the same edges in both"; \
	else diff $(ECO3_CONGESTION)/1.3.edges $(ECO3_CONGESTION)/1.4.edges | head -n 20; echo "eco3-congestion: FAIL, release 1.4 changes the overflow"; exit 1; fi

# ECO 2 on release 1.1's routed database with laypnr on OpenROAD-flow-scripts, and the equivalence of its routed
# netlist with release 1.1's. Included by the top Makefile after eco2/eco2.mk.

# The start's final DEF must carry release 1.1's checksum, so that ECO 2 never edits another layout.
ECO2_START_DEF_SHA := 3821bd4e
ECO2_STAGE_SETTINGS = pitch $(ECO2_SPARE_PITCH_UM) reach $(ECO2_SPARE_REACH_UM) spread $(ECO2_SPARE_SPREAD_UM) \
  keep-out $(ECO2_SPARE_KEEP_OUT_UM) dense $(ECO2_DENSE_QUANTILE) setup $(ECO_ROUTE_SETUP_MARGIN)

ECO2_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  WORK_HOME=$(ECO2_LAYOUT) \
  RESULTS_DIR=$(ECO2_RESULTS) \
  LOG_DIR=$(ECO2_LAYOUT)/logs \
  REPORTS_DIR=$(ECO2_LAYOUT)/reports \
  OBJECTS_DIR=$(ECO2_LAYOUT)/objects \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/dhf.v) \
  SDC_FILE=$(ECO2_RESULTS)/eco2_0_start.sdc \
  ECO2_PORTS=$(abspath $(ECO2_PORTS)) \
  ECO2_SPARE_PLAN=$(abspath $(ECO2_SPARE_PLAN)) \
  ECO2_SPARE_PITCH_UM=$(ECO2_SPARE_PITCH_UM) \
  ECO2_SPARE_REACH_UM=$(ECO2_SPARE_REACH_UM) \
  ECO2_SPARE_SPREAD_UM=$(ECO2_SPARE_SPREAD_UM) \
  ECO2_SPARE_KEEP_OUT_UM=$(ECO2_SPARE_KEEP_OUT_UM) \
  ECO2_DENSE_QUANTILE=$(ECO2_DENSE_QUANTILE) \
  ECO2_DENSITY=$(ECO2_RESULTS)/eco2_density.tsv \
  ECO2_START_CONGESTION=$(ECO_LAYOUT)/reports/eco_congestion.rpt \
  ECO2_REPAIR_TCL=$(abspath tools/eco2_repair.tcl) \
  ECO_ROUTE_SETUP_MARGIN=$(ECO_ROUTE_SETUP_MARGIN) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*'

.PHONY: eco2 eco2-start eco2-route

eco2: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/final.gds

$(ECO2_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_LAYOUT)/final.def $(ECO2_PORTS) $(ECO2_SPARE_PLAN) flow/eco2.tcl flow/final.tcl \
	  flow/shift_mode.tcl flow/global_route.tcl scripts/route_density.py tools/eco2_repair.tcl,$(ECO2_STAGE_SETTINGS))

$(ECO2_RESULTS)/eco2_0_start.odb: $(ECO2_DIR)/inputs.sha $(ECO_LAYOUT)/final.def $(ECO_RESULTS)/6_final.odb
	@sum=$$(sha256sum < $(ECO_LAYOUT)/final.def | cut -c1-8); \
	if [ "$$sum" != "$(ECO2_START_DEF_SHA)" ]; then \
	  echo "eco2: the start layout's DEF has sha256 $$sum..., not release 1.1's $(ECO2_START_DEF_SHA)..., so ECO 2 stops"; exit 1; fi
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LAYOUT)/logs $(ECO2_LAYOUT)/reports $(ECO2_LAYOUT)/objects
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_0_start.sdc
	cp $(ECO_RESULTS)/1_2_yosys.sdc $(ECO2_RESULTS)/1_2_yosys.sdc
	python3 scripts/route_density.py $(ECO_LAYOUT)/final.def --tsv $(ECO2_RESULTS)/eco2_density.tsv
	cp $(ECO_RESULTS)/6_final.odb $@

eco2-start: $(ECO2_RESULTS)/eco2_0_start.odb

$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/eco2_0_start.odb
	$(ECO2_FLOW) run RUN_SCRIPT=$(abspath flow/eco2.tcl) RUN_LOG_NAME_STEM=eco2_route > /dev/null \
	  || { grep -E 'ERROR|ECO' $(ECO2_LAYOUT)/logs/eco2_route.log | tail -n 20; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR) ECO|^ECO 2 timing|^worst slack|^tns' $(ECO2_LAYOUT)/logs/eco2_route.log | tail -n 60
	@test -s $@ || { echo "eco2: no routed database, see $(ECO2_LAYOUT)/logs/eco2_route.log"; exit 1; }

eco2-route: $(ECO2_RESULTS)/5_route.odb

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_FLOW) do-finish

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_FLOW) do-gds

$(ECO2_LAYOUT)/final.def: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2_LAYOUT)/final.v: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.v $@

$(ECO2_LAYOUT)/final.gds: $(ECO2_RESULTS)/6_final.gds
	cp $< $@

# Equivalence of ECO 2's routed netlist with release 1.1's, register by register and with scan in both. The spares
# and their ties (instances spare_*) are taken out of a copy of the netlist by that pattern alone, and the rest
# must be release 1.1's function.
ECO2_EQUIV := $(ECO2_DIR)/equiv

.PHONY: eco2-equiv-routed
eco2-equiv-routed: $(ECO2_EQUIV)/verdict.txt

$(ECO2_EQUIV)/verdict.txt: $(ECO_LAYOUT)/final.v $(ECO2_LAYOUT)/final.v scripts/strip_instances.py
	rm -rf $(ECO2_EQUIV)
	mkdir -p $(ECO2_EQUIV)/in
	cp $(ECO_LAYOUT)/final.v $(ECO2_EQUIV)/in/release.v
	python3 scripts/strip_instances.py $(ECO2_LAYOUT)/final.v --pattern 'spare_*' -o $(ECO2_EQUIV)/in/eco2.v
	{ echo "input_paths: [in/release.v, in/eco2.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(GRADE_EQUIV_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(ECO2_EQUIV)/job.yaml
	cd "$$(cd $(ECO2_EQUIV) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

# Setup and hold through the listed ports at SS and FF, on release 1.1 (sign-off's extraction of it) and on
# release 1.3 (sign-off's, once its run exists, else the layout flow's)
ECO2_PORT_TIMING := $(ECO2_DIR)/port-timing

.PHONY: eco2-port-timing
eco2-port-timing:
	@mkdir -p $(ECO2_PORT_TIMING)
	for release in 1.1 1.3; do for corner in SS FF; do \
	  if [ $$release = 1.1 ]; then odb=$(ECO_RESULTS)/6_final.odb; spef=build/signoff-eco2-start/parasitics/$$corner.spef; \
	  else odb=$(ECO2_RESULTS)/6_final.odb; spef=build/signoff/eco2/parasitics/$$corner.spef; \
	    [ -s $$spef ] || spef=$(ECO2_RESULTS)/6_final.spef; fi; \
	  case $$corner in SS) libs="$(GRADE_LIBS_SS)";; FF) libs="$(GRADE_LIBS_FF)";; esac; \
	  ODB=$$odb SPEF=$$spef LIBERTY_FILES="$$libs" SDC=$(abspath constraints/dhf_func.sdc) PORTS=$(abspath $(ECO2_PORTS)) \
	    REPORT=$(ECO2_PORT_TIMING)/$${release}_$$corner.tsv TIMER_TCL=tools/views_timer.tcl THREADS=4 \
	    $(LAYPNR) -no_init -exit flow/eco2_port_timing.tcl > $(ECO2_PORT_TIMING)/$${release}_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO2_PORT_TIMING)/$${release}_$$corner.log; exit 1; }; \
	  echo "$$release $$corner: $$spef"; \
	done; done

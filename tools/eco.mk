# ECO 1: synthesis of the patched RTL with the block's synthesis script (gatesyn), included by the top Makefile
# after eco/eco.mk. Its netlist is the ECO's synthesized netlist, from which make eco copies the cones of the new
# and changed registers.

ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_SYNTH)/inputs.sha: $(ECO_DIR)/src.stamp FORCE
	$(call content_stamp,$(ECO_RTL_PATHS) constraints/dhf_func.sdc tools/synth.tcl tools/eco.mk,$(SYNTH_VERSION))

$(ECO_SYNTH)/run.stamp: $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/run
	mkdir -p $(ECO_SYNTH)/run
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH)/run dhf - constraints/dhf_func.sdc $(ECO_RTL_PATHS) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH)/synth.log; exit 1; }
	$(call synth_warnings,$(ECO_SYNTH)/synth.log)
	@cat $(ECO_SYNTH)/run/summary.txt
	$(call slvt_cap,$(ECO_SYNTH)/run/summary.txt)
	touch $@

$(ECO_SYNTH)/dhf.v: $(ECO_SYNTH)/run.stamp
	cmp -s $(ECO_SYNTH)/run/dhf.v $@ || cp $(ECO_SYNTH)/run/dhf.v $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/dhf.v

# ECO on the routed release 1.0
# The start is release 1.0's routed database as make rebuilds it. Its final DEF must carry the release's checksum,
# so that the ECO never edits another layout.
ECO_RELEASE_DEF_SHA := 9a28cd8d
ECO_LAYOUT     := $(abspath $(ECO_DIR)/layout)
ECO_RESULTS    := $(ECO_LAYOUT)/results
# Setup margin of the new cells against the placement estimate, in ps
ECO_SETUP_MARGIN ?= 20
# Setup margin of the routed repair, in ps; it acts on the new cells alone
ECO_ROUTE_SETUP_MARGIN ?= 10
# Sites of padding on each side of a new cell
ECO_PADDING ?= 6
ECO_PATCH_ARGS := --scan-twin 'DFF([HL])QNx(\d)_(ASAP7_75t_\w+)=SDF\1x\2_\3'

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  WORK_HOME=$(ECO_LAYOUT) \
  RESULTS_DIR=$(ECO_RESULTS) \
  LOG_DIR=$(ECO_LAYOUT)/logs \
  REPORTS_DIR=$(ECO_LAYOUT)/reports \
  OBJECTS_DIR=$(ECO_LAYOUT)/objects \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH)/dhf.v) \
  SDC_FILE=$(abspath constraints/dhf_func.sdc) \
  ECO_PATCH_TCL=$(ECO_RESULTS)/eco_patch.tcl \
  ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_ROUTE_SETUP_MARGIN=$(ECO_ROUTE_SETUP_MARGIN) \
  ECO_PADDING=$(ECO_PADDING) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*'

.PHONY: eco eco-start eco-patch eco-route

eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.gds

$(ECO_RESULTS)/eco_0_start.odb: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_RESULTS)/6_final.odb
	@sum=$$(sha256sum < $(LAYOUT_DIR)/final.def | cut -c1-8); \
	if [ "$$sum" != "$(ECO_RELEASE_DEF_SHA)" ]; then \
	  echo "eco: the start layout's DEF has sha256 $$sum..., not release 1.0's $(ECO_RELEASE_DEF_SHA)..., so the ECO stops"; exit 1; fi
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports $(ECO_LAYOUT)/objects
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(LAYOUT_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	cp $(LAYOUT_DIR)/final.v $(ECO_RESULTS)/eco_0_start.v
	cp $(LAYOUT_RESULTS)/6_final.odb $@

eco-start: $(ECO_RESULTS)/eco_0_start.odb

# The netlist patch: the new and changed registers' cones from the patched RTL's netlist
$(ECO_RESULTS)/eco_patch.tcl: $(ECO_RESULTS)/eco_0_start.odb $(ECO_SYNTH)/dhf.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --routed $(ECO_RESULTS)/eco_0_start.v --synth $(ECO_SYNTH)/dhf.v \
	  --liberty $$($(ECO_FLOW) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p') $(ECO_PATCH_ARGS) \
	  --tcl $@.new --record $(ECO_LAYOUT)/reports/eco_patch.json | tee $(ECO_LAYOUT)/logs/eco_patch.log
	mv $@.new $@

eco-patch: $(ECO_RESULTS)/eco_patch.tcl

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_patch.tcl flow/eco.tcl tools/eco_repair.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco_route > /dev/null
	@grep -E '^\[(INFO|ERROR) ECO|ECO timing|^worst slack|^tns|overflow' $(ECO_LAYOUT)/logs/eco_route.log | tail -n 40
	@test -s $@ || { echo "eco: no routed database, see $(ECO_LAYOUT)/logs/eco_route.log"; exit 1; }

eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb flow/final.tcl
	$(ECO_FLOW) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW) do-gds

$(ECO_LAYOUT)/final.def: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_LAYOUT)/final.v: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_LAYOUT)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $< $@

# Proof of the ECO's synthesized netlist against the patched RTL, as for the release's synthesis. The routed
# netlist is proved against this netlist by sign-off's equivalence check (eco-equiv in eco/signoff.mk).
ECO_EQUIV := $(ECO_DIR)/equiv
ECO_EQUIV_LIBS = $(shell cat $(ECO_SYNTH)/run/libraries.txt)
ECO_EQUIV_BOXES = $(filter %SEQ_LVT_SS_nldm_220123.lib %fakeram7_64x256.lib %fakeram7_128x64.lib,$(ECO_EQUIV_LIBS))

.PHONY: eco-equiv-synth
eco-equiv-synth: $(ECO_EQUIV)/verdict.txt

$(ECO_EQUIV)/verdict.txt: $(ECO_SYNTH)/run.stamp $(ECO_SYNTH)/dhf.v
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	cp $(ECO_SYNTH)/dhf.v $(ECO_EQUIV)/in/dhf.v
	cp -r $(ECO_SYNTH)/run/stages $(ECO_EQUIV)/in/stages
	$(GATESYN) ref --top dhf $(addprefix --lib ,$(ECO_EQUIV_BOXES)) -o $(ECO_EQUIV)/in/ref.v \
	  --findings $(ECO_EQUIV)/in/findings.txt $(ECO_RTL_PATHS) > $(ECO_EQUIV)/ref.log 2>&1 \
	  || { tail -n 20 $(ECO_EQUIV)/ref.log; exit 1; }
	{ echo "input_paths: [in/ref.v, in/dhf.v]"; \
	  echo "verilog_design1_top: dhf"; \
	  echo "verilog_design2_top: dhf"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(ECO_EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, cfg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; } > $(ECO_EQUIV)/job.yaml
	cd "$$(cd $(ECO_EQUIV) && pwd -P)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$status

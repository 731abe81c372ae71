# Layout with laypnr on OpenROAD-flow-scripts, from the synthesized netlist
# to GDS

LAYPNR        ?= $(shell command -v laypnr)
OPENROAD      ?= $(shell command -v openroad)
FLOW_HOME     ?= /opt/orfs/flow
# A trial run can take a frozen netlist and constraints into a folder of its
# own, e.g. make layout-cts LAYOUT_DIR=build/trial LAYOUT_NETLIST=build/trial/dhf.v
LAYOUT_DIR    ?= build/layout
LAYOUT_CORES  := 8
LAYOUT_NETLIST ?= build/synth/dhf.v
LAYOUT_SDC    ?= constraints/dhf_func.sdc
override LAYOUT_DIR := $(abspath $(LAYOUT_DIR))

LAYOUT_RESULTS := $(LAYOUT_DIR)/results
LAYOUT_LOGS   := $(LAYOUT_DIR)/logs
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
LAYOUT_HOOKS  := flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl \
                 flow/select_padding.tcl
LAYOUT_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/config.mk flow/dhf.pins $(LAYOUT_HOOKS)
LAYOUT_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
                 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 3_5_place_dp
PLATFORM_LEF  := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS   := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                 $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_LEF)/fakeram7_64x256.lef \
                 $(PLATFORM_LEF)/fakeram7_128x64.lef

# SDFL has no use here, ICGs come only from the RTL, and DFFHQx4 has no scan twin.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_CORES) \
  WORK_HOME=$(LAYOUT_DIR) \
  RESULTS_DIR=$(LAYOUT_RESULTS) \
  LOG_DIR=$(LAYOUT_LOGS) \
  REPORTS_DIR=$(LAYOUT_REPORTS) \
  OBJECTS_DIR=$(LAYOUT_DIR)/objects \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  ROUTE_ECO_TCL=$(abspath tools/route_hold_eco.tcl) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# DEF logs stay out of the step logs, which the time table reads.
LAYOUT_DEF = mkdir -p $(LAYOUT_DIR)/def_logs && ODB=$(1).odb DEF=$(1).def \
  $(LAYPNR) -no_init -exit flow/write_def.tcl > $(LAYOUT_DIR)/def_logs/$(notdir $(1)).log 2>&1

.PHONY: layout layout-place layout-cts layout-grt layout-route layout-def layout-times
.PHONY: layout-image layout-check layout-clean

flow/dhf.pins: rtl/dhf.sv scripts/pin_order.tcl
	tclsh scripts/pin_order.tcl rtl/dhf.sv $@

# The files that sign-off reads
layout: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v layout-times

layout-place: $(LAYOUT_RESULTS)/3_place.def
layout-cts: $(LAYOUT_RESULTS)/4_cts.def
layout-grt: $(LAYOUT_RESULTS)/5_1_grt.def
layout-route: $(LAYOUT_RESULTS)/5_route.def layout-times

# A new netlist, constraint or script starts the layout afresh.
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_INPUTS)
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_LOGS) $(LAYOUT_REPORTS) $(LAYOUT_DIR)/objects $(LAYOUT_DIR)/final.*
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc

# Later stages, each redone when its own hooks change
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb flow/cts.tcl flow/scan_stitch.tcl flow/post_cts.tcl \
                             flow/shift_mode.tcl constraints/dhf_shift.sdc
	$(LAYOUT_FLOW) do-cts

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb flow/global_route.tcl flow/shift_mode.tcl \
                               constraints/dhf_shift.sdc
	$(LAYOUT_FLOW) do-5_1_grt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb flow/detail_route.tcl tools/route_hold_eco.tcl
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb flow/final.tcl
	$(LAYOUT_FLOW) do-finish

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(LAYOUT_FLOW) do-gds

# DEF of every stage, since only laypnr reads its databases
$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_RESULTS)/3_place.odb
	for stage in $(LAYOUT_STAGES) 3_place; do \
	  $(call LAYOUT_DEF,$(LAYOUT_RESULTS)/$$stage) || exit 1; \
	done

$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	$(call LAYOUT_DEF,$(LAYOUT_RESULTS)/$*)

$(LAYOUT_RESULTS)/5_route.def: $(LAYOUT_RESULTS)/5_route.odb
	for stage in 5_2_route 5_route; do \
	  $(call LAYOUT_DEF,$(LAYOUT_RESULTS)/$$stage) || exit 1; \
	done

layout-def: $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_RESULTS)/4_cts.def $(LAYOUT_RESULTS)/5_1_grt.def \
            $(LAYOUT_RESULTS)/5_route.def

# The final report writes the DEF and netlist with the database.
$(LAYOUT_DIR)/final.def: $(LAYOUT_RESULTS)/6_final.odb | layout-def
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(LAYOUT_DIR)/final.v: $(LAYOUT_RESULTS)/6_final.odb
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_RESULTS)/6_final.gds
	cp $< $@

# Wall time of each stage, from the step logs
layout-times:
	@$(LAYOUT_FLOW) elapsed | tee $(LAYOUT_REPORTS)/run_times.txt

layout-image: doc/layout.png

doc/layout.png: $(LAYOUT_DIR)/final.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LAYOUT_LEFS)" DEF=$< IMAGE=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(LAYOUT_LOGS)/layout_image.log 2>&1

# The chains are stitched with the clock tree, so the check reads that stage.
LAYOUT_CHECK_DEF ?= $(LAYOUT_RESULTS)/4_cts.def

layout-check: $(LAYOUT_CHECK_DEF)
	LEFS="$(LAYOUT_LEFS)" DEF=$(LAYOUT_CHECK_DEF) NETLIST=$(LAYOUT_NETLIST) CONFIG=flow/config.mk PIN_ORDER_FILE=flow/dhf.pins \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

layout-clean:
	rm -rf $(LAYOUT_DIR)

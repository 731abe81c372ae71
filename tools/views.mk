# Hand-off views of the routed block, written by laypnr and OpenROAD from the
# layout of tools/layout.mk (include this file after it)

VIEWS_DIR     ?= build/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_THREADS := 4
VIEWS_MODES   := func shift
VIEWS_CORNERS := ss ff
# Another routed layout and its model, e.g. the ECO's: make views views-check VIEWS_LAYOUT=build/eco/layout
# VIEWS_DIR=build/eco/views VIEWS_MODEL=build/eco/src/model/dhf_model.sv VIEWS_SIGNOFF=signoff/dhf_eco1.toml
VIEWS_LAYOUT  ?= $(LAYOUT_DIR)
VIEWS_MODEL   ?= model/dhf_model.sv
VIEWS_PINS    ?= flow/dhf.pins
# A speed grade's core period in ps, which the constraints then take; empty for the block's own
VIEWS_PERIOD_PS ?=
VIEWS_ODB     := $(VIEWS_LAYOUT)/results/6_final.odb
VIEWS_LAYOUT_FILES := $(VIEWS_ODB) $(VIEWS_LAYOUT)/final.def $(VIEWS_LAYOUT)/final.v $(VIEWS_LAYOUT)/final.gds
VIEWS_STAMP   := $(VIEWS_WORK)/layout.sha
VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dhf_$(corner).spef)
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dhf_$(mode).sdc)
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dhf_$(corner).lib)
VIEWS_MODEL_SDC := $(VIEWS_WORK)/dhf_func_model.sdc
VIEWS := $(addprefix $(VIEWS_DIR)/,dhf.gds dhf.lef dhf.v dhf_pg.v dhf.pins dhf_model.sv) \
         $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

# Libraries and extraction rules exactly as the layout flow has them
flow_variable = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(VIEWS_WORK)) \
  print-$(1) | sed -n 's/^$(1): //p')
views_libraries_ss = SLOW_LIB_FILES
views_libraries_ff = FAST_LIB_FILES

# A tool's log stays in the work folder, and its tail is shown when it fails.
views_run = $(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(1).log; exit 1; }

.PHONY: views
# Each session takes four threads, so the views are written one after the other.
.NOTPARALLEL: views
views: $(VIEWS)
	@ls -l $(VIEWS)

# The views follow the content of the layout and never rebuild it, so a new layout in its place is simply taken.
$(VIEWS_STAMP): FORCE
	@for file in $(VIEWS_LAYOUT_FILES); do \
	  [ -s $$file ] || { echo "views: $$file is missing, so there is no routed layout to take"; exit 1; }; \
	done
	$(call content_stamp,$(VIEWS_LAYOUT_FILES),)

$(VIEWS_DIR)/dhf.gds: $(VIEWS_STAMP)
	cp $(VIEWS_LAYOUT)/final.gds $@

$(VIEWS_DIR)/dhf.v: $(VIEWS_STAMP)
	cp $(VIEWS_LAYOUT)/final.v $@

$(VIEWS_DIR)/dhf.pins: $(VIEWS_PINS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dhf_model.sv: $(VIEWS_MODEL)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dhf.lef: $(VIEWS_STAMP) flow/views_abstract.tcl
	$(call views_run,lef,ODB=$(VIEWS_ODB) LEF=$@ $(LAYPNR) -no_init -exit flow/views_abstract.tcl)

$(VIEWS_DIR)/dhf_pg.v: $(VIEWS_STAMP) flow/views_netlist.tcl
	$(call views_run,netlist,ODB=$(VIEWS_ODB) NETLIST=$@ $(LAYPNR) -no_init -exit flow/views_netlist.tcl)

$(VIEWS_SPEFS) &: $(VIEWS_STAMP) flow/views_parasitics.tcl
	$(call views_run,parasitics,ODB=$(VIEWS_ODB) RCX_RULES="$(call flow_variable,RCX_RULES)" \
	  SPEF_FILES="$(VIEWS_SPEFS)" THREADS=$(VIEWS_THREADS) $(LAYPNR) -no_init -exit flow/views_parasitics.tcl)

# Both corners are loaded, so that each port budget counts from one register for both. The functional mode is
# resolved as sign-off times it, with scan_en held at 0.
$(VIEWS_SDCS): $(VIEWS_DIR)/dhf_%.sdc: constraints/dhf_%.sdc $(VIEWS_STAMP) $(VIEWS_SPEFS) flow/views_constraints.tcl
	$(call views_run,constraints_$*,env -u SCAN_ENABLE_FREE LEFS="$(LAYOUT_LEFS)" DEF=$(VIEWS_LAYOUT)/final.def \
	  SDC=$< SDC_OUT=$@ MODE=$* CORNERS="$(VIEWS_CORNERS)" THREADS=$(VIEWS_THREADS) CLK_PERIOD_PS=$(VIEWS_PERIOD_PS) \
	  $(foreach corner,$(VIEWS_CORNERS),LIBERTY_FILES_$(corner)="$(call flow_variable,$(views_libraries_$(corner)))" \
	    SPEF_$(corner)=$(VIEWS_DIR)/dhf_$(corner).spef) \
	  $(OPENROAD) -no_init -exit flow/views_constraints.tcl)
	! grep -n -e '^[[:space:]]*source[[:space:]]' -e '::env' $@

# write_timing_model counts the ports' driving cells into the model's arcs, the clock ports' too, and the top then
# times its own drivers on top of them. The models are therefore written from a copy of the constraints without
# set_driving_cell.
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/dhf_func.sdc
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@

# One session for each corner, because with both loaded the fast model takes the slow clock-to-output delays.
# The models take laypnr's settings from views_timer.tcl, so that it times the block as OpenSTA does.
$(VIEWS_LIBS): $(VIEWS_DIR)/dhf_%.lib: $(VIEWS_STAMP) $(VIEWS_MODEL_SDC) $(VIEWS_DIR)/dhf_%.spef flow/views_timing.tcl \
    tools/views_timer.tcl
	$(call views_run,timing_$*,ODB=$(VIEWS_ODB) SDC=$(VIEWS_MODEL_SDC) SPEF=$(VIEWS_DIR)/dhf_$*.spef CORNER=$* \
	  LIBERTY_FILES="$(call flow_variable,$(views_libraries_$*))" LIBERTY=$@ THREADS=$(VIEWS_THREADS) \
	  TIMER_TCL=tools/views_timer.tcl $(LAYPNR) -no_init -exit flow/views_timing.tcl)

include scripts/views_check.mk

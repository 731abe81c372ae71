# Hand-off views of the routed block, written by laypnr from the layout of
# tools/layout.mk (include this file after it)

VIEWS_DIR     ?= build/views
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_THREADS := 4
VIEWS_SDC     := $(VIEWS_WORK)/dhf_func_model.sdc
VIEWS_MODES   := func shift
VIEWS_CORNERS := ss ff
VIEWS := $(addprefix $(VIEWS_DIR)/,dhf.gds dhf.lef dhf.v dhf.pins) \
         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dhf_$(corner).lib $(VIEWS_DIR)/dhf_$(corner).spef) \
         $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dhf_$(mode).sdc)

# Libraries and extraction rules exactly as the layout flow has them
flow_variable = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(VIEWS_WORK)) \
  print-$(1) | sed -n 's/^$(1): //p')
views_libraries_ss = SLOW_LIB_FILES
views_libraries_ff = FAST_LIB_FILES

.PHONY: views
# Each corner's session takes four threads, so the views are written one after the other.
.NOTPARALLEL: views
views: $(VIEWS)
	@ls -l $(VIEWS)

$(VIEWS_DIR)/dhf.gds: $(LAYOUT_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dhf.v: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(VIEWS_DIR)/dhf.pins: flow/dhf.pins
	@mkdir -p $(@D)
	cp $< $@

$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/dhf_$(mode).sdc): $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/dhf.lef: $(LAYOUT_RESULTS)/6_final.odb flow/views_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	ODB=$< LEF=$@ $(LAYPNR) -no_init -exit flow/views_abstract.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
	  || { tail -n 5 $(VIEWS_WORK)/lef.log; exit 1; }

# write_timing_model counts the ports' driving cells into the model's arcs, the clock ports' too, and the top then
# times its own drivers on top of them. The models are therefore written from a copy of the constraints without
# set_driving_cell.
$(VIEWS_SDC): constraints/dhf_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@

# One session for each corner, because with both loaded the fast model takes the slow clock-to-output delays. The
# models time the functional mode as sign-off does, with scan_en held at 0.
$(VIEWS_DIR)/dhf_%.lib $(VIEWS_DIR)/dhf_%.spef: $(LAYOUT_RESULTS)/6_final.odb $(VIEWS_SDC) flow/views_timing.tcl
	@mkdir -p $(VIEWS_WORK)
	env -u SCAN_ENABLE_FREE ODB=$< SDC=$(VIEWS_SDC) CORNER=$* THREADS=$(VIEWS_THREADS) \
	  LIBERTY_FILES="$(call flow_variable,$(views_libraries_$*))" RCX_RULES="$(call flow_variable,RCX_RULES)" \
	  SPEF=$(VIEWS_DIR)/dhf_$*.spef LIBERTY=$(VIEWS_DIR)/dhf_$*.lib \
	  $(LAYPNR) -no_init -exit flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || { tail -n 5 $(VIEWS_WORK)/timing_$*.log; exit 1; }

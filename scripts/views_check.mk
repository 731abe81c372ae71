# Read-back of the hand-off views, each in a fresh session of the router, the
# timer or KLayout (included by the views' make rules)

VIEWS_CHECK_DIR   ?= $(VIEWS_DIR)-check
# The views to read; a copy with a spoiled file can be pointed at instead.
VIEWS_CHECK_VIEWS ?= $(VIEWS_DIR)
VIEWS_CHECK_JOBS  := 4
STA               ?= sta
VIEWS_PLATFORM    := $(FLOW_HOME)/platforms/asap7
# Sign-off's configuration names the GDS that the view must equal (signoff/dhf_eco1.toml for the ECO).
VIEWS_SIGNOFF     ?= signoff/dhf.toml
VIEWS_SIGNOFF_GDS = $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  gds = config["files"]["gds"]; [gds := gds.replace("$$" + name, value) for name, value in config.get("vars", {}).items()]; \
  print(gds)' $(VIEWS_SIGNOFF))

# Tolerances in ps
# The resolved constraints fix the register that each budget counts from for both corners, where the project's
# constraints pick it again at each corner, so a clock's ports may move together by that register's offset. The
# model's tables are read between their points.
VIEWS_RESOLUTION_TOLERANCE := 5.0
VIEWS_RESOLUTION_SPREAD    := 0.1
VIEWS_MODEL_TOLERANCE      := 5.0

views_check_libraries_ss = $(call flow_variable,SLOW_LIB_FILES)
views_check_libraries_ff = $(call flow_variable,FAST_LIB_FILES)
views_check_run = $(2) > $(VIEWS_CHECK_DIR)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_CHECK_DIR)/$(1).log; exit 1; }
views_check_timer = $(call views_check_run,$(1),LIBERTY_FILES="$(strip $(2))" NETLIST=$(strip $(3)) \
  TOP=$(strip $(4)) SDC=$(strip $(5)) OUT=$(VIEWS_CHECK_DIR)/$(1).tsv CLK_PERIOD_PS=$(VIEWS_PERIOD_PS) $(6) \
  $(STA) -no_init -no_splash -threads 1 -exit flow/views_check_timing.tcl)

VIEWS_CHECKS := views-check-pins views-check-gds views-check-netlist views-check-sdc views-check-spef \
                views-check-liberty

.PHONY: views-check $(VIEWS_CHECKS)
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR); start=$$(date +%s); failed=; \
	for check in $(VIEWS_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory -j $(VIEWS_CHECK_JOBS) $$check || failed="$$failed $$check"; \
	done; \
	echo "views-check took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "views-check failed:$$failed"; exit 1; fi; \
	echo "views-check: all passed"

# A session runs again when a view, the layout or its script changes.
VIEWS_CHECK_READ = $(VIEWS_STAMP) scripts/views_check.py

# LEF, GDS and netlist pins, the LEF's supply pins and obstructions against the layout, the pin order file
views-check-pins: $(VIEWS_CHECK_DIR)/abstract.tsv $(VIEWS_CHECK_DIR)/gds.tsv $(VIEWS_CHECK_DIR)/sdc_func.tsv
	python3 scripts/views_check.py pins --abstract $(VIEWS_CHECK_DIR)/abstract.tsv \
	  --abstract-log $(VIEWS_CHECK_DIR)/abstract.log --gds $(VIEWS_CHECK_DIR)/gds.tsv \
	  --ports $(VIEWS_CHECK_DIR)/sdc_func.tsv --ports-log $(VIEWS_CHECK_DIR)/sdc_func.log \
	  --def-file $(VIEWS_LAYOUT)/final.def --blocked M1 M2 M3 M4 M5 M6 M7 --free M8 M9 \
	  --pin-order $(VIEWS_CHECK_VIEWS)/dhf.pins --pin-order-source $(VIEWS_PINS) \
	  --model $(VIEWS_CHECK_VIEWS)/dhf_model.sv --model-source $(VIEWS_MODEL)

$(VIEWS_CHECK_DIR)/abstract.tsv: $(VIEWS_CHECK_VIEWS)/dhf.lef flow/views_check_abstract.tcl $(VIEWS_CHECK_READ)
	@mkdir -p $(@D)
	$(call views_check_run,abstract,LEFS="$(LAYOUT_LEFS)" ABSTRACT=$(VIEWS_CHECK_VIEWS)/dhf.lef \
	  DEF=$(VIEWS_LAYOUT)/final.def OUT=$@ $(OPENROAD) -no_init -exit flow/views_check_abstract.tcl)

$(VIEWS_CHECK_DIR)/gds.tsv: $(VIEWS_CHECK_VIEWS)/dhf.gds scripts/views_gds.py $(VIEWS_CHECK_READ)
	@mkdir -p $(@D)
	$(call views_check_run,gds,python3 scripts/views_gds.py $(VIEWS_CHECK_VIEWS)/dhf.gds \
	  $(VIEWS_PLATFORM)/KLayout/asap7.lyt $@)

# The GDS is sign-off's, with the cells' layouts merged in
views-check-gds: $(VIEWS_CHECK_DIR)/gds.tsv $(VIEWS_CHECK_DIR)/abstract.tsv
	python3 scripts/views_check.py gds --view $(VIEWS_CHECK_VIEWS)/dhf.gds --signoff $(VIEWS_SIGNOFF_GDS) \
	  --gds $(VIEWS_CHECK_DIR)/gds.tsv --abstract $(VIEWS_CHECK_DIR)/abstract.tsv

# The netlist with supply pins, read in the router, against the routed netlist and the layout
views-check-netlist: $(VIEWS_CHECK_DIR)/netlist.tsv $(VIEWS_CHECK_DIR)/abstract.tsv
	python3 scripts/views_check.py netlist --router $(VIEWS_CHECK_DIR)/netlist.tsv \
	  --router-log $(VIEWS_CHECK_DIR)/netlist.log --abstract $(VIEWS_CHECK_DIR)/abstract.tsv \
	  --netlist $(VIEWS_CHECK_VIEWS)/dhf.v --pg-netlist $(VIEWS_CHECK_VIEWS)/dhf_pg.v

$(VIEWS_CHECK_DIR)/netlist.tsv: $(VIEWS_CHECK_VIEWS)/dhf_pg.v flow/views_check_netlist.tcl $(VIEWS_CHECK_READ)
	@mkdir -p $(@D)
	$(call views_check_run,netlist,LEFS="$(LAYOUT_LEFS)" NETLIST=$(VIEWS_CHECK_VIEWS)/dhf_pg.v OUT=$@ \
	  $(OPENROAD) -no_init -exit flow/views_check_netlist.tcl)

# Each resolved SDC read alone with the netlist, and timing the block as the project's constraints do
views-check-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_DIR)/sdc_$(mode).tsv \
                   $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(mode)_$(corner).tsv \
                     $(VIEWS_CHECK_DIR)/project_$(mode)_$(corner).tsv))
	python3 scripts/views_check.py sdc --logs $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_DIR)/sdc_$(mode).log) \
	  --sdcs $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_VIEWS)/dhf_$(mode).sdc)
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  echo "$$mode mode at $$corner:"; \
	  python3 scripts/views_check.py resolution $(VIEWS_CHECK_DIR)/$${mode}_$$corner.tsv \
	    $(VIEWS_CHECK_DIR)/project_$${mode}_$$corner.tsv --sdc $(VIEWS_CHECK_VIEWS)/dhf_$$mode.sdc \
	    --tolerance $(VIEWS_RESOLUTION_TOLERANCE) --spread $(VIEWS_RESOLUTION_SPREAD) || exit 1; \
	done; done

$(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_DIR)/sdc_$(mode).tsv): $(VIEWS_CHECK_DIR)/sdc_%.tsv: \
    $(VIEWS_CHECK_VIEWS)/dhf.v $(VIEWS_CHECK_VIEWS)/dhf_%.sdc flow/views_check_timing.tcl $(VIEWS_CHECK_READ)
	@mkdir -p $(@D)
	$(call views_check_timer,sdc_$*,$(views_check_libraries_ss),$(VIEWS_CHECK_VIEWS)/dhf.v,dhf,\
	  $(VIEWS_CHECK_VIEWS)/dhf_$*.sdc,)

# The block at each corner under the resolved constraints; the functional mode's also serve the SPEF and Liberty
define views_check_block
$(VIEWS_CHECK_DIR)/$(1)_$(2).tsv: $(VIEWS_CHECK_VIEWS)/dhf.v $(VIEWS_CHECK_VIEWS)/dhf_$(1).sdc \
    $(VIEWS_CHECK_VIEWS)/dhf_$(2).spef flow/views_check_timing.tcl $$(VIEWS_CHECK_READ)
	@mkdir -p $$(@D)
	$$(call views_check_timer,$(1)_$(2),$$(views_check_libraries_$(2)),$(VIEWS_CHECK_VIEWS)/dhf.v,dhf,\
	  $(VIEWS_CHECK_VIEWS)/dhf_$(1).sdc,SPEF=$(VIEWS_CHECK_VIEWS)/dhf_$(2).spef TIME=1 \
	  REFERENCE_PINS="$$$$(python3 scripts/views_check.py references $(VIEWS_CHECK_VIEWS)/dhf_$(1).sdc)")

$(VIEWS_CHECK_DIR)/project_$(1)_$(2).tsv: $(VIEWS_CHECK_VIEWS)/dhf.v constraints/dhf_$(1).sdc \
    $(VIEWS_CHECK_VIEWS)/dhf_$(2).spef flow/views_check_timing.tcl $$(VIEWS_CHECK_READ)
	@mkdir -p $$(@D)
	$$(call views_check_timer,project_$(1)_$(2),$$(views_check_libraries_$(2)),$(VIEWS_CHECK_VIEWS)/dhf.v,dhf,\
	  constraints/dhf_$(1).sdc,SPEF=$(VIEWS_CHECK_VIEWS)/dhf_$(2).spef TIME=1 env -u SCAN_ENABLE_FREE)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check_block,$(mode),$(corner)))))

# Every net that loads a driver has parasitics, and every SPEF name is in the netlist
views-check-spef: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/func_$(corner).tsv)
	@for corner in $(VIEWS_CORNERS); do \
	  python3 scripts/views_check.py spef $(VIEWS_CHECK_DIR)/func_$$corner.log $(VIEWS_CHECK_DIR)/func_$$corner.tsv \
	    || exit 1; \
	done

# Each timing model in place of the block, against the block's port slacks at its corner
views-check-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/model_$(corner).tsv)
	@for corner in $(VIEWS_CORNERS); do \
	  python3 scripts/views_check.py liberty --corner $$corner --liberty $(VIEWS_CHECK_VIEWS)/dhf_$$corner.lib \
	    --sdc $(VIEWS_CHECK_VIEWS)/dhf_func.sdc --block $(VIEWS_CHECK_DIR)/func_$$corner.tsv \
	    --model $(VIEWS_CHECK_DIR)/model_$$corner.tsv --tolerance $(VIEWS_MODEL_TOLERANCE) || exit 1; \
	done

$(VIEWS_CHECK_DIR)/wrapper.v: $(VIEWS_CHECK_VIEWS)/dhf.v scripts/views_check.py
	@mkdir -p $(@D)
	python3 scripts/views_check.py wrapper $(VIEWS_CHECK_VIEWS)/dhf.v $@

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/model_$(corner).tsv): $(VIEWS_CHECK_DIR)/model_%.tsv: \
    $(VIEWS_CHECK_DIR)/func_%.tsv $(VIEWS_CHECK_DIR)/wrapper.v $(VIEWS_CHECK_VIEWS)/dhf_%.lib
	python3 scripts/views_check.py model-sdc $(VIEWS_CHECK_VIEWS)/dhf_func.sdc $(VIEWS_CHECK_DIR)/func_$*.tsv \
	  $(VIEWS_CHECK_DIR)/model_$*.sdc
	$(call views_check_timer,model_$*,$(views_check_libraries_$*) $(VIEWS_CHECK_VIEWS)/dhf_$*.lib,\
	  $(VIEWS_CHECK_DIR)/wrapper.v,dhf_wrapper,$(VIEWS_CHECK_DIR)/model_$*.sdc,TIME=1 \
	  SLEW_PINS="u_dhf/clk u_dhf/cfg_clk")

# Each read-back on a copy of the views with one spoiled file, which it must reject (about 8 minutes)
VIEWS_FAULTS_DIR ?= $(VIEWS_DIR)-faults

.PHONY: views-check-faults
views-check-faults: $(VIEWS)
	python3 scripts/views_faults.py $(VIEWS_DIR) $(VIEWS_FAULTS_DIR)

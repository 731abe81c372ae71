# ECO 4 (releases 1.4.1 and 1.2.1): sign-off runs, proofs, slack of the routed layouts and the project's own checks

# The masks of release 1.4.1 against release 1.4, and of release 1.2.1 against release 1.2
ECO4_MASKS_BEFORE  := build/eco3/layout/final.gds
GRADE4_MASKS_BEFORE := build/grade/layout/final.gds
ECO4_CHECK_SPARES  := 1
GRADE4_CHECK_SPARES :=
# The mutation draw runs on release 1.4.1's RTL, which holds every patch. Release 1.2.1's differs from it only by
# ECO 3's patches.
ECO4_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
GRADE4_BENCH_CHECKS ?= lock,design,bench,coverage

# One variant: $(1) is the target prefix, $(2) the variable prefix
define eco4_signoff
.PHONY: $(1)-bench $(1)-early $(1)-equiv $(1)-slack $(1)-signoff $(1)-checks $(1)-views $(1)-masks

# The patched top testbench and its coverage, with the mutation draw on release 1.4.1, in sign-off's simulator
$(1)-bench: $(1)-sources
	$$(SIGNOFF_RUN) $$($(2)_CONFIG) --only $$($(2)_BENCH_CHECKS) --out build/signoff-$(1)-bench

# The constraints on the routed netlist
$(1)-early: $(1)-sources $$($(2)_LAYOUT)/final.def
	$$(SIGNOFF_RUN) $$($(2)_CONFIG) --early $$($(2)_LAYOUT)/final.def --out build/signoff-$(1)-early

# The reference netlist against the patched RTL, and the routed netlist against the reference netlist
$(1)-equiv: $(1)-equiv-synth $(1)-equiv-routed

# Negative slack in the final report fails unless tb/pending lists the release's slack check. The router's
# violations already stop the stage.
$(1)-slack: $$($(2)_LAYOUT)/final.def
	@awk '/^(wns|tns) max/ { found++; print; if ($$$$3 + 0 < 0) bad = 1 } \
	  END { if (found < 2) { print "no slack lines in " FILENAME; exit 2 } exit bad }' $$($(2)_LAYOUT)/reports/6_finish.rpt; \
	status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -qs '^$$(basename $$(notdir $$($(2)_CONFIG))):slack' tb/pending; then \
	  echo "negative slack, listed in tb/pending"; \
	elif [ $$$$status -eq 1 ]; then echo "negative slack in $(1) that tb/pending does not list"; exit 1; \
	elif [ $$$$status -ne 0 ]; then exit 1; fi

$(1)-signoff: $(1) $(1)-sources $(1)-synth
	$$(SIGNOFF_RUN) $$($(2)_CONFIG) --out build/signoff/$(1) $$(SIGNOFF_RECORD); status=$$$$?; \
	$$(MAKE) --no-print-directory $(1)-checks || status=1; \
	exit $$$$status

# The checks of scripts/checks.mk on the release's layout, with the spare check and the pin wires where the release
# has spares, and the masks against the release that the fix mends. The scan chains are that release's. The
# four-state run reads the patched RTL and the reference netlist.
$(1)-checks: $(1)-sources
	@status=0; \
	$$(MAKE) --no-print-directory checks CHECK_LAYOUT_DIR=$$($(2)_LAYOUT) CHECKS_DIR=$$($(2)_DIR)/checks \
	  FLOORPLAN_NETLIST=$$(LAYOUT_RESULTS)/1_2_yosys.v XPROP_RTL="$$($(2)_RTL_PATHS)" XPROP_NETLIST=$$($(2)_SYNTH)/dhf.v \
	  SCAN_CHAINS_REPORT=$$($(2)_LAYOUT)/reports/scan_chains.rpt $$(if $$($(2)_USED_SPARES),USED_SPARES=$$($(2)_USED_SPARES)) \
	  SCAN_EN_DIR=$$($(2)_DIR)/scan-en SIGNOFF_RUN_DIR=build/signoff/$(1) SCAN_EN_DEF_KEY=$$($(2)_DIR)/layout/final.def \
	  || status=1; \
	if [ -n "$$($(2)_CHECK_SPARES)" ]; then \
	  $$(MAKE) --no-print-directory check-spares SPARE_DEF=$$($(2)_LAYOUT)/final.def SPARE_PLAN=$$(ECO2_SPARE_PLAN) \
	    SPARE_REACH_UM=$$(ECO2_SPARE_REACH_UM) SPARE_DIR=$$($(2)_DIR)/checks/spares USED_SPARES=$$($(2)_USED_SPARES) \
	    || status=1; \
	  def_sum=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	    build/signoff/$(1)/report.json $$($(2)_DIR)/layout/final.def 2>/dev/null); \
	  if [ -n "$$$$def_sum" ] && [ "$$$$(sha256sum < $$($(2)_LAYOUT)/final.def | cut -d' ' -f1)" = "$$$$def_sum" ] \
	     && [ -s build/signoff/$(1)/parasitics/SS.spef ]; then \
	    spef=build/signoff/$(1)/parasitics/SS.spef; echo "pin wires on sign-off's SS extraction"; \
	  else spef=$$($(2)_RESULTS)/6_final.spef; echo "pin wires on the layout flow's extraction"; fi; \
	  $$(MAKE) --no-print-directory check-pin-wires PIN_WIRE_DEF=$$($(2)_LAYOUT)/final.def PIN_WIRE_SPEF=$$$$spef \
	    PIN_WIRE_BOUND_PS=$$(ECO2_PIN_WIRE_BOUND_PS) PIN_WIRE_DIR=$$($(2)_DIR)/checks/pin-wires || status=1; \
	fi; \
	$$(MAKE) --no-print-directory $(1)-masks || status=1; \
	if [ $$$$status -ne 0 ]; then echo "$(1)-checks: failed"; exit 1; fi; echo "$(1)-checks: all passed"

# Hand-off views, written from the release's layout at its core period and read back
$(1)-views: $(1) $(1)-sources
	$$(MAKE) --no-print-directory views views-check VIEWS_LAYOUT=$$($(2)_LAYOUT) VIEWS_DIR=$$($(2)_DIR)/views \
	  VIEWS_MODEL=$$($(2)_SRC)/model/dhf_model.sv VIEWS_SIGNOFF=$$($(2)_CONFIG) \
	  $$(if $$($(2)_PERIOD_PS),VIEWS_PERIOD_PS=$$($(2)_PERIOD_PS))

# A metal-only fix may change metal and via layers alone
$(1)-masks:
	$$(MAKE) --no-print-directory eco3-masks MASKS_BEFORE=$$($(2)_MASKS_BEFORE) MASKS_AFTER=$$($(2)_DIR)/layout/final.gds \
	  MASKS_DIR=$$($(2)_DIR)/checks/masks
endef

$(eval $(call eco4_signoff,eco4,ECO4))
$(eval $(call eco4_signoff,grade-eco4,GRADE4))

# Release 1.2.1's constraints on its reference netlist, for CI's simulation lane, with no rule to remake its inputs,
# which CI's first step has made, so that it never remakes a stamp beside the build lane
.PHONY: grade-eco4-early-made
grade-eco4-early-made:
	@[ -s $(GRADE4_SYNTH)/dhf.v ] && [ -s $(GRADE4_DESIGN) ] || { echo "$@: the reference netlist or the description is missing"; exit 1; }
	$(SIGNOFF_RUN) $(GRADE4_CONFIG) --early $(GRADE4_SYNTH)/dhf.v --out build/signoff-grade-eco4-early

# Picture of release 1.4.1 where the fix lies: the cells of the connection table and the field register of bit 6 in
# red, the wires of the net that the stage rerouted in blue
.PHONY: eco4-image
eco4-image: doc/eco4_fix.png

doc/eco4_fix.png: $(ECO4_LAYOUT)/final.def $(ECO4_FIX) scripts/cells_picture.py
	{ awk -F, '!/^#/ && $$1 != "pin" { sub("/[^/]*$$", "", $$1); print $$1 }' $(ECO4_FIX); \
	  echo 'u_reg_port.core_fields[6]$$_DFFE_PP_'; } | sort -u > $(ECO4_DIR)/fix_cells.txt
	$(PYTHON_EXE) scripts/cells_picture.py --def $< $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) \
	  --highlight $(ECO4_DIR)/fix_cells.txt --nets $(ECO4_LAYOUT)/reports/eco4_nets_taken_up.rpt --zoom 4 28 20 40 \
	  --image $@

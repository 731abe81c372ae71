# Project checks beside sign-off: floorplan and scan rules of the layout, scan
# flush on the routed netlist, four-state reset run

CHECKS_DIR ?= build/checks
CHECK_SEED ?= 1
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
CHECK_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),$(abspath build/layout))

# The layout that the checks read. None of them rebuilds it.
FLOORPLAN_DEF ?= $(CHECK_LAYOUT_DIR)/final.def
FLOORPLAN_NETLIST ?= $(CHECK_LAYOUT_DIR)/results/1_2_yosys.v
FLOORPLAN_LEFS ?= $(LAYOUT_LEFS)
SCAN_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v
SCAN_CHAINS_REPORT ?= $(CHECK_LAYOUT_DIR)/reports/scan_chains.rpt
XPROP_RTL ?= $(RTL_FILES)
XPROP_NETLIST ?= build/synth/dhf.v

# Simulation models
RTL_SIM_MODELS = $(wildcard sim/*.v)
SRAM_MODELS = sim/fakeram7_64x256.v sim/fakeram7_128x64.v
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_lvt.v $(CHECKS_DIR)/cells/asap7_slvt.v
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

-include tools/checks.mk

.PHONY: checks check-floorplan check-scan check-xprop

checks:
	@failed=; \
	for check in check-floorplan check-scan check-xprop; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# The kit ships models of its RVT cells only. They are renamed for the LVT and
# SLVT cells of the netlists, and the primitives, which every file repeats,
# are kept once.
$(CHECKS_DIR)/cells/asap7_lvt.v: $(KIT_CELL_MODELS)
	@test -n "$^" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog"; exit 1; }
	mkdir -p $(@D)
	cat $^ | awk '/^primitive/ { name = $$2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 } \
	  !skip { print } /^endprimitive/ { skip = 0 }' | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(CHECKS_DIR)/cells/asap7_slvt.v: $(KIT_CELL_MODELS)
	@test -n "$^" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog"; exit 1; }
	mkdir -p $(@D)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

# Inputs that must exist: $(call need_files,CHECK,FILES)
need_files = for file in $(2); do [ -s $$file ] || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done

# A simulation passes on exit 0 with its PASS line and no FAIL line: $(call sim_passed,LOG,WORD)
sim_passed = [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1)

# Floorplan, scan structure, layers and SLVT share of the routed layout
check-floorplan:
	@start=$$SECONDS; mkdir -p $(CHECKS_DIR); \
	$(call need_files,$@,$(FLOORPLAN_DEF) $(FLOORPLAN_NETLIST) $(FLOORPLAN_LEFS)); \
	LEFS="$(FLOORPLAN_LEFS)" DEF=$(FLOORPLAN_DEF) NETLIST=$(FLOORPLAN_NETLIST) CONFIG=flow/config.mk \
	  PIN_ORDER_FILE=flow/dhf.pins timeout 900 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(CHECKS_DIR)/floorplan.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|info|check_floorplan)' $(CHECKS_DIR)/floorplan.log; \
	if [ $$status -eq 0 ] && grep -q '^check_floorplan: all checks passed' $(CHECKS_DIR)/floorplan.log; then \
	  echo "$@: PASS in $$((SECONDS - start)) s"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s, log in $(CHECKS_DIR)/floorplan.log"; exit 1; fi

# Shift through all 16 chains of the routed netlist
check-scan: $(CELL_MODELS)
	@start=$$SECONDS; mkdir -p $(CHECKS_DIR)/scan; rm -f $(CHECKS_DIR)/scan/flush.log; \
	$(call need_files,$@,$(SCAN_NETLIST) $(SCAN_CHAINS_REPORT)); \
	$(MAKE) --no-print-directory sim-scan-flush; status=$$?; \
	grep -E '^(chain|SCAN)|shift cycles' $(CHECKS_DIR)/scan/flush.log; \
	if $(call sim_passed,$(CHECKS_DIR)/scan/flush.log,SCAN); then \
	  echo "$@: PASS in $$((SECONDS - start)) s"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s, log in $(CHECKS_DIR)/scan/flush.log"; exit 1; fi

# No control output unknown after reset, on the RTL and the synthesized netlist
check-xprop: $(CELL_MODELS)
	@start=$$SECONDS; mkdir -p $(CHECKS_DIR)/xprop; rm -f $(CHECKS_DIR)/xprop/rtl.log $(CHECKS_DIR)/xprop/netlist.log; \
	$(call need_files,$@,$(XPROP_RTL) $(XPROP_NETLIST)); \
	failed=; \
	for run in rtl netlist; do \
	  $(MAKE) --no-print-directory sim-xprop-$$run; status=$$?; \
	  echo "== $$run"; \
	  grep -E 'XPROP|checked|reads' $(CHECKS_DIR)/xprop/$$run.log; \
	  $(call sim_passed,$(CHECKS_DIR)/xprop/$$run.log,XPROP) || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "$@: PASS in $$((SECONDS - start)) s"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s on$$failed, logs in $(CHECKS_DIR)/xprop"; exit 1; fi

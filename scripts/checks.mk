# Project checks beside sign-off: floorplan and scan rules of the layout, scan
# flush on the routed netlist, four-state reset run, scan_en settling time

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
SCAN_EN_DIR ?= build/scan-en
SCAN_EN_DEF ?= $(CHECK_LAYOUT_DIR)/final.def
# The DEF's path as sign-off's record names it
SCAN_EN_DEF_KEY ?= build/layout/final.def
SCAN_EN_LEFS ?= $(LAYOUT_LEFS)
SIGNOFF_RUN_DIR ?= build/signoff/full
# Empty picks the parasitics in check-scan-en
SCAN_EN_SPEF ?=
SHIFT_PERIOD_NS ?= 5.0
# Spares that a metal-only fix uses (instance,kind,use). Empty for a release without such a fix.
USED_SPARES ?=

# Simulation models
RTL_SIM_MODELS = $(wildcard sim/*.v)
SRAM_MODELS = sim/fakeram7_64x256.v sim/fakeram7_128x64.v
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_lvt.v $(CHECKS_DIR)/cells/asap7_slvt.v
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

-include tools/checks.mk

.PHONY: checks check-floorplan check-scan check-xprop check-scan-en

checks:
	@failed=; \
	for check in check-floorplan check-scan check-xprop check-scan-en; do \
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
	$(call need_files,$@,$(FLOORPLAN_DEF) $(FLOORPLAN_NETLIST) $(FLOORPLAN_LEFS) $(USED_SPARES) $(SCAN_CHAINS_REPORT)); \
	LEFS="$(FLOORPLAN_LEFS)" DEF=$(FLOORPLAN_DEF) NETLIST=$(FLOORPLAN_NETLIST) CONFIG=flow/config.mk \
	  PIN_ORDER_FILE=flow/dhf.pins USED_SPARES="$(USED_SPARES)" CHAIN_REPORT=$(SCAN_CHAINS_REPORT) \
	  timeout 900 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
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

# Latest scan_en arrival at every SE pin of the routed layout at SS, against one shift cycle
# Parasitics: sign-off's SS extraction if its record holds this DEF's checksum, else the layout flow's own
# extraction of it, else a placement estimate, which the report then names.
SCAN_EN_REPORT_LINES = parasitics:;scan flops in the netlist:;clock gates in the netlist:;spare flops left out:
SCAN_EN_REPORT_LINES += ;used spare flops timed as scan flops:
SCAN_EN_REPORT_LINES += ;SE pins reached from scan_en:
SCAN_EN_REPORT_LINES += ;latest at a scan flop:;latest at a clock gate:;shift cycle:;scan_en_timing: PASS

check-scan-en:
	@start=$$SECONDS; mkdir -p $(SCAN_EN_DIR); rm -f $(SCAN_EN_DIR)/scan_en.log $(SCAN_EN_DIR)/scan_en.rpt; \
	[ -n "$(SCAN_EN_LEFS)" ] || { echo "$@: FAIL, no LEF is named"; exit 1; }; \
	$(call need_files,$@,$(SCAN_EN_DEF) $(SCAN_EN_LEFS) $(USED_SPARES)); \
	libs=$$(MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(SCAN_EN_DIR))/flow print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p'); \
	[ -n "$$libs" ] || { echo "$@: FAIL, the layout flow names no slow-corner Liberty"; exit 1; }; \
	$(call need_files,$@,$$libs); \
	signoff_spef=$(SIGNOFF_RUN_DIR)/parasitics/SS.spef; flow_spef=$(dir $(SCAN_EN_DEF))results/6_final.spef; \
	signoff_def_sum=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
	  $(SIGNOFF_RUN_DIR)/report.json $(SCAN_EN_DEF_KEY) 2>/dev/null); \
	if [ -n "$(SCAN_EN_SPEF)" ]; then \
	  $(call need_files,$@,$(SCAN_EN_SPEF)); spef=$(SCAN_EN_SPEF); source="given SPEF"; \
	elif [ -s $$signoff_spef ] && [ -n "$$signoff_def_sum" ] && \
	     [ "$$(sha256sum < $(SCAN_EN_DEF) | cut -d' ' -f1)" = "$$signoff_def_sum" ]; then \
	  spef=$$signoff_spef; source="sign-off extraction of this DEF at SS"; \
	elif [ -s $$flow_spef ] && ! [ $$flow_spef -ot $(SCAN_EN_DEF) ]; then \
	  spef=$$flow_spef; source="the layout flow's extraction of this layout"; \
	else spef=; source=estimate; fi; \
	LEFS="$(SCAN_EN_LEFS)" LIBS="$$libs" DEF=$(SCAN_EN_DEF) SPEF="$$spef" PARASITICS="$$source" \
	  USED_SPARES="$(USED_SPARES)" \
	  RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl SHIFT_PERIOD_NS=$(SHIFT_PERIOD_NS) REPORT=$(SCAN_EN_DIR)/scan_en.rpt \
	  timeout 900 $(OPENROAD) -threads 4 -no_init -exit scripts/scan_en_timing.tcl > $(SCAN_EN_DIR)/scan_en.log 2>&1; \
	status=$$?; \
	[ -f $(SCAN_EN_DIR)/scan_en.rpt ] && cat $(SCAN_EN_DIR)/scan_en.rpt; \
	lines='$(subst $(space);,;,$(SCAN_EN_REPORT_LINES))'; lost=; IFS=';'; for line in $$lines; do \
	  grep -q "^$$line" $(SCAN_EN_DIR)/scan_en.rpt 2>/dev/null || lost="$$lost '$$line'"; \
	done; unset IFS; \
	if [ $$status -eq 0 ] && [ -z "$$lost" ] && ! grep -q '^FAIL' $(SCAN_EN_DIR)/scan_en.rpt; then \
	  echo "$@: PASS in $$((SECONDS - start)) s"; \
	else \
	  [ -z "$$lost" ] || echo "$@: report lacks$$lost"; \
	  echo "$@: FAIL in $$((SECONDS - start)) s (exit $$status), log in $(SCAN_EN_DIR)/scan_en.log"; exit 1; fi

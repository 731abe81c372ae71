# Simulator runs of the project's own checks, judged in scripts/checks.mk

POPPY ?= poppy
CHECK_SIM = timeout 1800 $(POPPY) sim --threads 4 --seed $(CHECK_SEED)

# Netlists start from X in the kit's cell models, whose specify blocks are left
# out, so every cell is without delay.
CHECK_GATE_SIM = $(CHECK_SIM) -nospecify

.PHONY: sim-scan-flush sim-xprop-rtl sim-xprop-netlist

sim-scan-flush:
	$(CHECK_GATE_SIM) --top dhf_scan_tb tb/scan/dhf_scan_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  +chains=$(SCAN_CHAINS_REPORT) > $(CHECKS_DIR)/scan/flush.log 2>&1

sim-xprop-rtl:
	$(CHECK_SIM) --top dhf_xprop_tb tb/xprop/dhf_xprop_tb.sv $(XPROP_RTL) $(RTL_SIM_MODELS) \
	  +seed=$(CHECK_SEED) > $(CHECKS_DIR)/xprop/rtl.log 2>&1

sim-xprop-netlist:
	$(CHECK_GATE_SIM) --top dhf_xprop_tb tb/xprop/dhf_xprop_tb.sv $(XPROP_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  +seed=$(CHECK_SEED) > $(CHECKS_DIR)/xprop/netlist.log 2>&1

# Scatter and merge unit testbench at every accepted lane count.
# Run from the repository root: make -f tb/unit/unit.mk

UNIT_LANES   ?= 5 6 7 8
UNIT_BUILD   ?= build/unit
UNIT_RTL     := rtl/dhf_cam_in.sv rtl/dhf_warp.sv rtl/dhf_scatter.sv rtl/dhf_fe_pace.sv rtl/dhf_merge.sv
UNIT_GATE    ?= rtl/dhf_clock_gate.sv sim/ICGx1_ASAP7_75t_L.v
UNIT_BENCH   := tb/unit/dhf_scatter_merge_tb.sv
UNIT_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module dhf_scatter_merge_tb

.PHONY: unit $(UNIT_LANES:%=unit-%)

unit: $(UNIT_LANES:%=unit-%)

$(UNIT_LANES:%=unit-%): unit-%:
	@rm -rf $(UNIT_BUILD)/lanes$*
	@mkdir -p $(UNIT_BUILD)/lanes$*
	verilator $(UNIT_FLAGS) -GLANES=$* -Mdir $(UNIT_BUILD)/lanes$* $(UNIT_GATE) $(UNIT_RTL) $(UNIT_BENCH)
	timeout 60 $(UNIT_BUILD)/lanes$*/Vdhf_scatter_merge_tb $(UNIT_PLUSARGS) > $(UNIT_BUILD)/lanes$*.log 2>&1; \
	  status=$$?; cat $(UNIT_BUILD)/lanes$*.log; \
	  test $$status -eq 0 && grep -qx 'UNIT PASS' $(UNIT_BUILD)/lanes$*.log && ! grep -q 'UNIT FAIL' $(UNIT_BUILD)/lanes$*.log

# Pull testbenches, and the mutants that only unit testbenches can see
# Run from the repository root: make -f tb/unit/mutants.mk

MUTANT_BUILD ?= build/unit-mutants
MUTANT_LANES ?= 7
MUTANT_TIMEOUT ?= 120

# The benches run for about a second, so their C++ is built without optimisation.
MUTANT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Testbenches: top, RTL sources, other files
pull_top   := dhf_pull_tb
pull_rtl   := dhf_clock_gate.sv dhf_l0_bank_half.sv dhf_pull_parent.sv dhf_pull_quad.sv dhf_pull_stream.sv \
              dhf_sram_64x256.sv dhf_sram_128x64.sv
pull_files := sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_64x256.v sim/fakeram7_128x64.v tb/unit/dhf_pull_tb.sv

quad_top   := dhf_pull_quad_tb
quad_rtl   := dhf_clock_gate.sv dhf_pull_parent.sv dhf_pull_quad.sv
quad_files := sim/ICGx1_ASAP7_75t_L.v model/dhf_model.sv tb/unit/dhf_pull_quad_tb.sv

merge_top   := dhf_scatter_merge_tb
merge_rtl   := dhf_clock_gate.sv dhf_cam_in.sv dhf_warp.sv dhf_scatter.sv dhf_fe_pace.sv dhf_merge.sv
merge_files := sim/ICGx1_ASAP7_75t_L.v tb/unit/dhf_scatter_merge_tb.sv

# Mutants of the sign-off draw: the source that tb/unit/mutants/NUMBER.sed edits, and the bench that must fail
MUTANTS    := 23 94 100 104
mutant_23  := dhf_pull_parent.sv pull
mutant_94  := dhf_fe_pace.sv merge
mutant_100 := dhf_pull_parent.sv quad
mutant_104 := dhf_pull_stream.sv pull

# Runs on the RTL as it is
CLEAN_RUNS := pull-7 pull-8 quad-7 quad-8 merge-$(MUTANT_LANES)

FAILED_CHECK := '^(UNIT FAIL|ERROR )|Assertion failed'

.PHONY: unit-mutants $(CLEAN_RUNS:%=clean-%) $(MUTANTS:%=mutant-%)

unit-mutants: $(CLEAN_RUNS:%=clean-%) $(MUTANTS:%=mutant-%)
	@echo "$(words $(MUTANTS)) of $(words $(MUTANTS)) mutants killed"

# bench and lanes from a run name
run_bench = $(word 1,$(subst -, ,$(1)))
run_lanes = $(word 2,$(subst -, ,$(1)))

$(CLEAN_RUNS:%=clean-%): clean-%:
	@rm -rf $(MUTANT_BUILD)/clean-$*
	@mkdir -p $(MUTANT_BUILD)/clean-$*
	verilator $(MUTANT_FLAGS) --top-module $($(call run_bench,$*)_top) -GLANES=$(call run_lanes,$*) \
	  -Mdir $(MUTANT_BUILD)/clean-$*/obj $(addprefix rtl/,$($(call run_bench,$*)_rtl)) $($(call run_bench,$*)_files) \
	  > $(MUTANT_BUILD)/clean-$*/build.log 2>&1 || { tail -n 20 $(MUTANT_BUILD)/clean-$*/build.log; exit 1; }
	@echo "$($(call run_bench,$*)_top) at $(call run_lanes,$*) lanes"; \
	log=$(MUTANT_BUILD)/clean-$*/run.log; \
	timeout $(MUTANT_TIMEOUT) $(MUTANT_BUILD)/clean-$*/obj/V$($(call run_bench,$*)_top) > $$log 2>&1; status=$$?; \
	grep -v '^tile ' $$log; \
	test $$status -eq 0 && grep -q '^UNIT PASS' $$log && ! grep -qE $(FAILED_CHECK) $$log

# A mutant is applied to a copy of the RTL. A patch that no longer changes
# exactly one line fails, and so does a run that ends without a failed check
# (a crash or a time-out), since neither shows that the bench sees the mutant.
$(MUTANTS:%=mutant-%): mutant-%:
	@rm -rf $(MUTANT_BUILD)/$*
	@mkdir -p $(MUTANT_BUILD)/$*/rtl
	@cp rtl/*.sv $(MUTANT_BUILD)/$*/rtl/
	@source=$(word 1,$(mutant_$*)); \
	sed -f tb/unit/mutants/$*.sed rtl/$$source > $(MUTANT_BUILD)/$*/rtl/$$source; \
	changed=$$(diff rtl/$$source $(MUTANT_BUILD)/$*/rtl/$$source | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "mutant $*: tb/unit/mutants/$*.sed changes $$changed lines of rtl/$$source"; exit 1; fi
	verilator $(MUTANT_FLAGS) --top-module $($(word 2,$(mutant_$*))_top) -GLANES=$(MUTANT_LANES) \
	  -Mdir $(MUTANT_BUILD)/$*/obj $(addprefix $(MUTANT_BUILD)/$*/rtl/,$($(word 2,$(mutant_$*))_rtl)) \
	  $($(word 2,$(mutant_$*))_files) \
	  > $(MUTANT_BUILD)/$*/build.log 2>&1 || { tail -n 20 $(MUTANT_BUILD)/$*/build.log; exit 1; }
	@bench=$($(word 2,$(mutant_$*))_top); log=$(MUTANT_BUILD)/$*/run.log; \
	timeout $(MUTANT_TIMEOUT) $(MUTANT_BUILD)/$*/obj/V$$bench > $$log 2>&1; status=$$?; \
	first=$$(grep -m 1 -E $(FAILED_CHECK) $$log); \
	if [ $$status -ne 124 ] && [ -n "$$first" ]; then echo "mutant $* killed by $$bench: $$first"; \
	elif [ $$status -eq 0 ] && grep -q '^UNIT PASS' $$log; then echo "mutant $* survives $$bench ($$log)"; exit 1; \
	else echo "mutant $*: $$bench ended with status $$status and no failed check ($$log)"; exit 1; fi

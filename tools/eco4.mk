# ECO 4 (releases 1.4.1 and 1.2.1): synthesis of each patched RTL with the block's synthesis script (gatesyn) as
# the reference netlist and its proof (eqcheck), the metal-only stage on the release's routed database (laypnr),
# the routed netlist's proof against the reference, and the new bench run on the unfixed sources (poppy). Included
# by the top Makefile after eco4/eco4.mk.


# Release 1.4.1 starts from release 1.4, release 1.2.1 from release 1.2
ECO4_BASE_LAYOUT   := $(ECO3_LAYOUT)
ECO4_BASE_RESULTS  := $(ECO3_RESULTS)
ECO4_START_DEF_SHA := 4804cdca
ECO4_START_CHAINS  := $(ECO3_LAYOUT)/reports/scan_chains.rpt
ECO4_BASE_NAME     := release 1.4
GRADE4_BASE_LAYOUT   := $(GRADE_LAYOUT)
GRADE4_BASE_RESULTS  := $(GRADE_RESULTS)
GRADE4_START_DEF_SHA := 5bac38a9
GRADE4_START_CHAINS  := $(ECO_LAYOUT)/reports/scan_chains.rpt
GRADE4_BASE_NAME     := release 1.2

ECO4_EQUIV_LIBS = $(shell cat $(ECO_SYNTH)/run/libraries.txt)
ECO4_EQUIV_BOXES = $(filter %SEQ_LVT_SS_nldm_220123.lib %fakeram7_64x256.lib %fakeram7_128x64.lib,$(ECO4_EQUIV_LIBS))
ECO4_EQUIV_ROUTED_LIBS = $(ECO4_EQUIV_LIBS) $(subst SEQ_LVT,SEQ_SLVT,$(filter %SEQ_LVT_SS_nldm_220123.lib,$(ECO4_EQUIV_LIBS)))

# Job file of an eqcheck proof with scan held in its functional mode: $(1) is the libraries
define eco4_equiv_job
{ echo "input_paths: [in/ref.v, in/dhf.v]"; \
  echo "verilog_design1_top: dhf"; \
  echo "verilog_design2_top: dhf"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(1)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, cfg_clk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: [in/stages]"; \
  echo "threads: 4"; \
  echo "budget_wall_s: 1800"; }
endef

# One variant: $(1) is the target prefix, $(2) the variable prefix
define eco4_tools
# Reference netlist
$$($(2)_SYNTH)/inputs.sha: $$($(2)_DIR)/src.stamp FORCE
	$$(call content_stamp,$$($(2)_RTL_PATHS) constraints/dhf_func.sdc tools/synth.tcl tools/eco4.mk,$$(SYNTH_VERSION))

$$($(2)_SYNTH)/run.stamp: $$($(2)_SYNTH)/inputs.sha
	rm -rf $$($(2)_SYNTH)/run
	mkdir -p $$($(2)_SYNTH)/run
	$$(GATESYN) tools/synth.tcl $$($(2)_SYNTH)/run dhf - constraints/dhf_func.sdc $$($(2)_RTL_PATHS) \
	  > $$($(2)_SYNTH)/synth.log 2>&1 || { tail -n 30 $$($(2)_SYNTH)/synth.log; exit 1; }
	$$(call synth_warnings,$$($(2)_SYNTH)/synth.log)
	@cat $$($(2)_SYNTH)/run/summary.txt
	$$(call slvt_cap,$$($(2)_SYNTH)/run/summary.txt)
	touch $$@

$$($(2)_SYNTH)/dhf.v: $$($(2)_SYNTH)/run.stamp
	cmp -s $$($(2)_SYNTH)/run/dhf.v $$@ || cp $$($(2)_SYNTH)/run/dhf.v $$@

.PHONY: $(1)-synth $(1)-equiv-synth $(1) $(1)-start $(1)-route $(1)-equiv-routed
$(1)-synth: $$($(2)_SYNTH)/dhf.v

# Proof of the reference netlist against the patched RTL
$(1)-equiv-synth: $$($(2)_DIR)/equiv-synth/verdict.txt

$$($(2)_DIR)/equiv-synth/verdict.txt: $$($(2)_SYNTH)/run.stamp $$($(2)_SYNTH)/dhf.v
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp $$($(2)_SYNTH)/dhf.v $$(@D)/in/dhf.v
	cp -r $$($(2)_SYNTH)/run/stages $$(@D)/in/stages
	$$(GATESYN) ref --top dhf $$(addprefix --lib ,$$(ECO4_EQUIV_BOXES)) -o $$(@D)/in/ref.v \
	  --findings $$(@D)/in/findings.txt $$($(2)_RTL_PATHS) > $$(@D)/ref.log 2>&1 \
	  || { tail -n 20 $$(@D)/ref.log; exit 1; }
	$$(call eco4_equiv_job,$$(ECO4_EQUIV_LIBS)) > $$(@D)/job.yaml
	cd "$$$$(cd $$(@D) && pwd -P)" && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$$$status

# The metal-only stage on the release's routed database as make rebuilds it. The start DEF must carry the
# release's checksum, so that the fix never edits another layout.
$(2)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath flow/config.mk) \
  FLOW_HOME=$$(FLOW_HOME) \
  OPENROAD_EXE=$$(LAYPNR) \
  NUM_CORES=$$(LAYOUT_CORES) \
  WORK_HOME=$$($(2)_LAYOUT) \
  RESULTS_DIR=$$($(2)_RESULTS) \
  LOG_DIR=$$($(2)_LAYOUT)/logs \
  REPORTS_DIR=$$($(2)_LAYOUT)/reports \
  OBJECTS_DIR=$$($(2)_LAYOUT)/objects \
  SYNTH_NETLIST_FILES=$$(abspath $$(ECO_SYNTH)/dhf.v) \
  SDC_FILE=$$($(2)_RESULTS)/eco4_0_start.sdc \
  ECO4_FIX=$$(abspath $$(ECO4_FIX)) \
  ECO4_START_CHAINS=$$($(2)_START_CHAINS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*'

$(1): $$($(2)_LAYOUT)/final.def $$($(2)_LAYOUT)/final.v $$($(2)_LAYOUT)/final.gds

$$($(2)_DIR)/inputs.sha: FORCE
	$$(call content_stamp,$$($(2)_BASE_LAYOUT)/final.def $$($(2)_START_CHAINS) $$(ECO4_FIX) flow/eco4.tcl flow/final.tcl \
	  flow/shift_mode.tcl flow/global_route.tcl,)

$$($(2)_RESULTS)/eco4_0_start.odb: $$($(2)_DIR)/inputs.sha $$($(2)_BASE_LAYOUT)/final.def $$($(2)_BASE_RESULTS)/6_final.odb
	@sum=$$$$(sha256sum < $$($(2)_BASE_LAYOUT)/final.def | cut -c1-8); \
	if [ "$$$$sum" != "$$($(2)_START_DEF_SHA)" ]; then \
	  echo "$(1): the start layout's DEF has sha256 $$$$sum..., not $$($(2)_BASE_NAME)'s $$($(2)_START_DEF_SHA)..., so ECO 4 stops"; exit 1; fi
	rm -rf $$($(2)_LAYOUT)
	mkdir -p $$($(2)_RESULTS) $$($(2)_LAYOUT)/logs $$($(2)_LAYOUT)/reports $$($(2)_LAYOUT)/objects
	cp $$($(2)_BASE_RESULTS)/6_final.sdc $$($(2)_RESULTS)/eco4_0_start.sdc
	cp $$($(2)_BASE_RESULTS)/1_2_yosys.sdc $$($(2)_RESULTS)/1_2_yosys.sdc
	cp $$($(2)_BASE_RESULTS)/6_final.odb $$@

$(1)-start: $$($(2)_RESULTS)/eco4_0_start.odb

$$($(2)_RESULTS)/5_route.odb: $$($(2)_RESULTS)/eco4_0_start.odb
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/eco4.tcl) RUN_LOG_NAME_STEM=eco4_route > /dev/null \
	  || { grep -E 'ERROR|ECO' $$($(2)_LAYOUT)/logs/eco4_route.log | tail -n 20; exit 1; }
	@grep -E '^\[(INFO|WARNING|ERROR) ECO' $$($(2)_LAYOUT)/logs/eco4_route.log | tail -n 40
	@test -s $$@ || { echo "$(1): no routed database, see $$($(2)_LAYOUT)/logs/eco4_route.log"; exit 1; }

$(1)-route: $$($(2)_RESULTS)/5_route.odb

$$($(2)_RESULTS)/6_final.odb: $$($(2)_RESULTS)/5_route.odb
	$$($(2)_FLOW) do-finish

$$($(2)_RESULTS)/6_final.gds: $$($(2)_RESULTS)/6_final.odb
	$$($(2)_FLOW) do-gds

$$($(2)_LAYOUT)/final.def: $$($(2)_RESULTS)/6_final.odb
	cp $$($(2)_RESULTS)/6_final.def $$@

$$($(2)_LAYOUT)/final.v: $$($(2)_RESULTS)/6_final.odb
	cp $$($(2)_RESULTS)/6_final.v $$@

$$($(2)_LAYOUT)/final.gds: $$($(2)_RESULTS)/6_final.gds
	cp $$< $$@

# The routed netlist against the reference netlist, with scan held in its functional mode and the unused spares
# taken out
$(1)-equiv-routed: $$($(2)_DIR)/equiv-routed/verdict.txt

$$($(2)_DIR)/equiv-routed/verdict.txt: $$($(2)_LAYOUT)/final.v $$($(2)_SYNTH)/dhf.v $$($(2)_USED_SPARES) scripts/proof_netlist.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	python3 scripts/proof_netlist.py $$($(2)_SYNTH)/dhf.v --no-scan-out -o $$(@D)/in/ref.v
	python3 scripts/proof_netlist.py $$($(2)_LAYOUT)/final.v $$(addprefix --used ,$$($(2)_USED_SPARES)) --no-scan-out \
	  -o $$(@D)/in/dhf.v
	cp -r $$($(2)_SYNTH)/run/stages $$(@D)/in/stages
	$$(call eco4_equiv_job,$$(ECO4_EQUIV_ROUTED_LIBS)) > $$(@D)/job.yaml
	cd "$$$$(cd $$(@D) && pwd -P)" && $$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict/Verdict/' | tee verdict.txt; exit $$$$status
endef

$(eval $(call eco4_tools,eco4,ECO4))
$(eval $(call eco4_tools,grade-eco4,GRADE4))
# The new bench run on the releases without the fix: release 1.4's and release 1.2's sources with ECO 4's bench
# patch alone. The run must fail on both, with the bench's own failure line on a BG_TABLE read or the tile after.
ECO4_UNFIXED_DIR := build/eco4-unfixed

.PHONY: eco4-bench-unfixed
eco4-bench-unfixed:
	@rm -rf $(ECO4_UNFIXED_DIR); status=0; \
	for release in 1.4 1.2; do \
	  case $$release in 1.4) patches="$(ECO3_PATCHES)"; plusargs='$(ECO4_PLUSARGS)';; \
	                    1.2) patches="$(ECO_PATCHES)"; plusargs='$(GRADE4_PLUSARGS)';; esac; \
	  src=$(ECO4_UNFIXED_DIR)/$$release/src; mkdir -p $$src; cp --parents $(ECO_COPIED) $$src/; \
	  for patch_file in $$patches eco/eco4_bench.patch; do \
	    patch -p1 -d $$src --forward --batch --no-backup-if-mismatch -s < $$patch_file || exit 1; done; \
	  log=$(ECO4_UNFIXED_DIR)/$$release/bench.log; \
	  $(POPPY) sim $$src/model/*.sv $$src/tb/dhf_tb.sv $$src/rtl/*.sv $$src/sim/*.v --top dhf_tb --threads 4 --seed 1 \
	    $$plusargs > $$log 2>&1; \
	  if grep -q '^BENCH FAIL.*BG_TABLE' $$log; then echo "release $$release without the fix: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else echo "release $$release without the fix: no BG_TABLE failure, see $$log"; status=1; fi; \
	done; exit $$status

# Timing before and after the fix, in both modes at SS and FF, each corner in a session of its own, on the layout
# flow's extraction: the block's worst slack and that of the registers whose paths the fix changes. Release 1.2.1
# and release 1.2 are timed at 645 ps with the grade's start constraints.
ECO4_TIMING := build/eco4/timing
ECO4_TIMING_GROUPS := eco4/timing_groups.txt
ECO4_TIMING_RUNS := $(foreach release,1.4 1.4.1 1.2 1.2.1,$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(ECO4_TIMING)/$(release)_$(mode)_$(corner).tsv)))

.PHONY: eco4-timing
eco4-timing: $(ECO4_TIMING_RUNS)
	@{ head -n 1 $(firstword $^) | sed 's/^/release\t/'; \
	  for file in $^; do release=$$(basename $$file | cut -d_ -f1); tail -n +2 $$file | sed "s/^/$$release\t/"; done; } \
	  | tee $(ECO4_TIMING)/summary.tsv

$(ECO4_TIMING)/%.tsv: flow/eco3_timing.tcl tools/views_timer.tcl $(ECO4_TIMING_GROUPS) $(ECO4_LAYOUT)/final.def \
  $(GRADE4_LAYOUT)/final.def
	@mkdir -p $(@D)
	release=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); corner=$$(echo $* | cut -d_ -f3); \
	case $$release in 1.4) results=$(ECO3_RESULTS);; 1.4.1) results=$(ECO4_RESULTS);; \
	                  1.2) results=$(GRADE_RESULTS);; 1.2.1) results=$(GRADE4_RESULTS);; esac; \
	case $$corner in SS) libs="$(GRADE_LIBS_SS)";; FF) libs="$(GRADE_LIBS_FF)";; esac; \
	case $$release-$$mode in *-shift) sdc=$(abspath constraints/dhf_shift.sdc);; 1.2*-func) sdc=$(GRADE_SDC);; \
	                         *-func) sdc=$(abspath constraints/dhf_func.sdc);; esac; \
	ODB=$$results/6_final.odb SPEF=$$results/6_final.spef LIBERTY_FILES="$$libs" MODE=$$mode CORNER=$$corner SDC=$$sdc \
	  REGISTER_GROUPS=$(abspath $(ECO4_TIMING_GROUPS)) REPORT=$@.new TIMER_TCL=tools/views_timer.tcl THREADS=4 \
	  $(LAYPNR) -no_init -exit flow/eco3_timing.tcl > $(ECO4_TIMING)/$*.log 2>&1 \
	  || { tail -n 20 $(ECO4_TIMING)/$*.log; exit 1; }
	mv $@.new $@

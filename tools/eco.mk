# ECO 1: synthesis of the patched RTL with the block's synthesis script (gatesyn), included by the top Makefile
# after eco/eco.mk. Its netlist is the ECO's synthesized netlist, from which make eco copies the cones of the new
# and changed registers.

ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_SYNTH)/inputs.sha: $(ECO_DIR)/src.stamp FORCE
	$(call content_stamp,$(ECO_RTL_PATHS) constraints/dhf_func.sdc tools/synth.tcl tools/eco.mk,$(SYNTH_VERSION))

$(ECO_SYNTH)/run.stamp: $(ECO_SYNTH)/inputs.sha
	rm -rf $(ECO_SYNTH)/run
	mkdir -p $(ECO_SYNTH)/run
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH)/run dhf - constraints/dhf_func.sdc $(ECO_RTL_PATHS) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH)/synth.log; exit 1; }
	$(call synth_warnings,$(ECO_SYNTH)/synth.log)
	@cat $(ECO_SYNTH)/run/summary.txt
	$(call slvt_cap,$(ECO_SYNTH)/run/summary.txt)
	touch $@

$(ECO_SYNTH)/dhf.v: $(ECO_SYNTH)/run.stamp
	cmp -s $(ECO_SYNTH)/run/dhf.v $@ || cp $(ECO_SYNTH)/run/dhf.v $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/dhf.v

# Wire between each signal port and its first cell on the routed layout, as Elmore delay at SS

PIN_WIRE_DIR ?= $(CHECKS_DIR)/pin-wires
PIN_WIRE_DEF ?= $(CHECK_LAYOUT_DIR)/final.def
# The layout flow's own extraction of that DEF. Sign-off's SS extraction of the same layout
# (parasitics/SS.spef in its run folder) can be given instead.
PIN_WIRE_SPEF ?= $(dir $(PIN_WIRE_DEF))results/6_final.spef
# 13.0 ps of wire at cam_a_data[153] left the SS timing model 5.46 ps optimistic against its 5 ps bound,
# so the bound is 13.0 x 5 / 5.46. Note that the 13.0 ps is the timer's delay for a step at the pin, about
# 0.69 of the Elmore delay that this check measures on the same wire.
PIN_WIRE_BOUND_PS ?= 11.9
# Ports allowed over the bound, lines of 'port reason'
PIN_WIRE_LISTED ?=
PIN_WIRE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PIN_WIRE_LIBS ?= $(wildcard $(PIN_WIRE_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
                            $(PIN_WIRE_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)

.PHONY: check-pin-wires

# The ports over the bound go to over.txt, which the layout's buffer moves read.
check-pin-wires:
	@start=$$SECONDS; mkdir -p $(PIN_WIRE_DIR); \
	rm -f $(PIN_WIRE_DIR)/pin_wires.log $(PIN_WIRE_DIR)/pin_wires.tsv $(PIN_WIRE_DIR)/over.txt; \
	[ -n "$(PIN_WIRE_LIBS)" ] || { echo "$@: FAIL, no SS Liberty under $(PIN_WIRE_LIB_DIR)"; exit 1; }; \
	$(call need_files,$@,$(PIN_WIRE_DEF) $(PIN_WIRE_SPEF) $(PIN_WIRE_LIBS)); \
	python3 scripts/pin_wires.py --def $(PIN_WIRE_DEF) --spef $(PIN_WIRE_SPEF) --liberty $(PIN_WIRE_LIBS) \
	  --bound $(PIN_WIRE_BOUND_PS) $(if $(strip $(PIN_WIRE_LISTED)),--listed $(PIN_WIRE_LISTED)) --worst 20 \
	  --tsv $(PIN_WIRE_DIR)/pin_wires.tsv --over $(PIN_WIRE_DIR)/over.txt > $(PIN_WIRE_DIR)/pin_wires.log 2>&1; \
	status=$$?; \
	grep -vE '^(  |worst )' $(PIN_WIRE_DIR)/pin_wires.log | cat -s; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(PIN_WIRE_DIR)/pin_wires.log)" = "pin_wires: PASS" ]; then \
	  echo "$@: PASS in $$((SECONDS - start)) s"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s (exit $$status), log in $(PIN_WIRE_DIR)/pin_wires.log"; exit 1; fi

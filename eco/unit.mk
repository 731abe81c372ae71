# ECO 1: the unit testbenches on the patched copy, the hole counter testbench among them. Each makefile of
# tb/unit runs from the copy's root, as the block's own run from the repository's, and its output goes to
# build/eco/unit.

ECO_UNIT := $(ECO_DIR)/unit

.PHONY: eco-unit eco-unit-makefiles
eco-unit: eco-unit-makefiles eco-unit-benches

eco-unit-makefiles: eco-sources
	@mkdir -p $(ECO_UNIT); failed=; \
	for makefile in $(ECO_SRC)/tb/unit/*.mk; do \
	  name=$$(basename $$makefile .mk); log=$(ECO_UNIT)/$$name.log; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/unit/$$name.mk UNIT_BUILD=$(abspath $(ECO_UNIT))/$$name \
	    MUTANT_BUILD=$(abspath $(ECO_UNIT))/$$name > $$log 2>&1; status=$$?; \
	  grep -E '^(UNIT |mutant |[0-9]+ of [0-9]+ mutants)' $$log | sed "s/^/$$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $$log || grep -q '^UNIT FAIL' $$log; then \
	    failed="$$failed $$name"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "unit makefiles failed:$$failed (logs in $(ECO_UNIT))"; exit 1; }

# The benches that no makefile runs come from the simulator's rules
-include tools/eco_unit.mk

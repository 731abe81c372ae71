# ECO 1: every tb/unit/*_tb.sv of the patched copy that no makefile there names, the mutant makefile aside, in
# poppy with the patched RTL and model (included by eco/unit.mk)

.PHONY: eco-unit-benches
eco-unit-benches: eco-sources
	@mkdir -p $(ECO_UNIT); failed=; ran=0; \
	makefiles=$$(ls $(ECO_SRC)/tb/unit/*.mk | grep -v '/mutants\.mk$$'); \
	for bench in $(ECO_SRC)/tb/unit/*_tb.sv; do \
	  name=$$(basename $$bench .sv); \
	  if [ -n "$$makefiles" ] && grep -qs "$$name\.sv" $$makefiles; then continue; fi; \
	  $(POPPY) sim $(ECO_SRC)/model/*.sv $$bench $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/sim/*.v --top $$name --threads 4 --seed 1 \
	    > $(ECO_UNIT)/$$name.log 2>&1; status=$$?; ran=$$((ran + 1)); \
	  echo "$$name: $$(tail -n 1 $(ECO_UNIT)/$$name.log)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $(ECO_UNIT)/$$name.log || grep -q '^UNIT FAIL' $(ECO_UNIT)/$$name.log; then \
	    failed="$$failed $$name"; fi; \
	done; \
	[ $$ran -gt 0 ] || { echo "no unit testbench in $(ECO_SRC)/tb/unit"; exit 1; }; \
	[ -z "$$failed" ] || { echo "unit testbenches failed:$$failed (logs in $(ECO_UNIT))"; exit 1; }

# ECO 3: the same for the copy patched by ECO 1 and ECO 3 (included after eco3/eco3.mk)
.PHONY: eco3-unit-benches
eco3-unit-benches: eco3-sources
	@mkdir -p $(ECO3_UNIT); failed=; ran=0; \
	makefiles=$$(ls $(ECO3_SRC)/tb/unit/*.mk | grep -v '/mutants\.mk$$'); \
	for bench in $(ECO3_SRC)/tb/unit/*_tb.sv; do \
	  name=$$(basename $$bench .sv); \
	  if [ -n "$$makefiles" ] && grep -qs "$$name\.sv" $$makefiles; then continue; fi; \
	  $(POPPY) sim $(ECO3_SRC)/model/*.sv $$bench $(ECO3_SRC)/rtl/*.sv $(ECO3_SRC)/sim/*.v --top $$name --threads 4 --seed 1 \
	    > $(ECO3_UNIT)/$$name.log 2>&1; status=$$?; ran=$$((ran + 1)); \
	  echo "$$name: $$(tail -n 1 $(ECO3_UNIT)/$$name.log)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $(ECO3_UNIT)/$$name.log || grep -q '^UNIT FAIL' $(ECO3_UNIT)/$$name.log; then \
	    failed="$$failed $$name"; fi; \
	done; \
	[ $$ran -gt 0 ] || { echo "no unit testbench in $(ECO3_SRC)/tb/unit"; exit 1; }; \
	[ -z "$$failed" ] || { echo "unit testbenches failed:$$failed (logs in $(ECO3_UNIT))"; exit 1; }

# ECO 4: the same for release 1.4.1's copy (included after eco4/eco4.mk)
.PHONY: eco4-unit-benches
eco4-unit-benches: eco4-sources
	@mkdir -p $(ECO4_UNIT); failed=; ran=0; \
	makefiles=$$(ls $(ECO4_SRC)/tb/unit/*.mk | grep -v '/mutants\.mk$$'); \
	for bench in $(ECO4_SRC)/tb/unit/*_tb.sv; do \
	  name=$$(basename $$bench .sv); \
	  if [ -n "$$makefiles" ] && grep -qs "$$name\.sv" $$makefiles; then continue; fi; \
	  $(POPPY) sim $(ECO4_SRC)/model/*.sv $$bench $(ECO4_SRC)/rtl/*.sv $(ECO4_SRC)/sim/*.v --top $$name --threads 4 --seed 1 \
	    > $(ECO4_UNIT)/$$name.log 2>&1; status=$$?; ran=$$((ran + 1)); \
	  echo "$$name: $$(tail -n 1 $(ECO4_UNIT)/$$name.log)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $(ECO4_UNIT)/$$name.log || grep -q '^UNIT FAIL' $(ECO4_UNIT)/$$name.log; then \
	    failed="$$failed $$name"; fi; \
	done; \
	[ $$ran -gt 0 ] || { echo "no unit testbench in $(ECO4_SRC)/tb/unit"; exit 1; }; \
	[ -z "$$failed" ] || { echo "unit testbenches failed:$$failed (logs in $(ECO4_UNIT))"; exit 1; }

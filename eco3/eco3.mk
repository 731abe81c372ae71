# ECO 3 (TILES_OUT read-and-clear, wrap flag and ID, release 1.4): the patched sources and the patched design's
# description. The released RTL, ECO 1's patches, model and testbenches stay as they are; ECO 1's patches and then
# ECO 3's are applied to a copy under build/eco3/src, from which the reference synthesis, the bench and the unit
# testbenches of release 1.4 read.

ECO3_DIR      := build/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_PATCHES  := $(ECO_PATCHES) eco/eco3_rtl.patch eco/eco3_bench.patch
ECO3_DESIGN   := $(ECO3_DIR)/design.json
ECO3_CONFIG   := signoff/dhf_eco3.toml
ECO3_LAYOUT   := $(abspath $(ECO3_DIR)/layout)
ECO3_RESULTS  := $(ECO3_LAYOUT)/results

# Runs of the patched top testbench beyond the block's own: ECO 1's hole counters, followed in the same run by
# ECO 3's read-and-clear, since sign-off allows the bench twelve runs
ECO3_PLUSARGS := '$(ECO_PLUSARGS) +then=tiles_clear'

ECO3_RTL_PATHS = $(wildcard $(ECO3_SRC)/rtl/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO3_SRC)/rtl/*.sv)))

.PHONY: eco3-sources
eco3-sources: $(ECO3_DIR)/src.stamp $(ECO3_DESIGN)

$(ECO3_DIR)/src.sha: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO3_PATCHES) eco3/eco3.mk,)

# A patch that does not apply cleanly stops the build.
$(ECO3_DIR)/src.stamp: $(ECO3_DIR)/src.sha
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp --parents $(ECO_COPIED) $(ECO3_SRC)/
	for patch_file in $(ECO3_PATCHES); do \
	  [ -s $$patch_file ] || { echo "$$patch_file is missing or empty"; exit 1; }; \
	  patch -p1 -d $(ECO3_SRC) --forward --batch --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
	@if find $(ECO3_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects"; exit 1; fi
	touch $@

# The patched design's description: the block's, with the sources, model and bench taken from the patched copy,
# and the ECOs' own testbench runs added
$(ECO3_DESIGN): $(ECO3_DIR)/src.stamp design.json
	python3 -c 'import json, os, sys; \
	  d = json.load(open("design.json")); src = sys.argv[1]; \
	  rtl = sorted(os.listdir(os.path.join(src, "rtl"))); \
	  rtl = [f for f in rtl if f.endswith("_pkg.sv")] + [f for f in rtl if f.endswith(".sv") and not f.endswith("_pkg.sv")]; \
	  d["files"] = [os.path.join(src, "rtl", f) for f in rtl]; \
	  d["bench"]["files"] = [os.path.join(src, f) for f in d["bench"]["files"]]; \
	  d["model"] = os.path.join(src, d["model"]); \
	  d["bench"]["plusargs"] += sys.argv[3:]; \
	  open(sys.argv[2], "w").write(json.dumps(d, indent=2) + "\n")' $(ECO3_SRC) $@ $(ECO3_PLUSARGS)

# Unit testbenches of the patched copy. Each makefile of tb/unit runs from the copy's root, as the block's own run
# from the repository's, and its output goes to build/eco3/unit.
ECO3_UNIT := $(ECO3_DIR)/unit

.PHONY: eco3-unit eco3-unit-makefiles
eco3-unit: eco3-unit-makefiles eco3-unit-benches

eco3-unit-makefiles: eco3-sources
	@mkdir -p $(ECO3_UNIT); failed=; \
	for makefile in $(ECO3_SRC)/tb/unit/*.mk; do \
	  name=$$(basename $$makefile .mk); log=$(ECO3_UNIT)/$$name.log; \
	  $(MAKE) --no-print-directory -C $(ECO3_SRC) -f tb/unit/$$name.mk UNIT_BUILD=$(abspath $(ECO3_UNIT))/$$name \
	    MUTANT_BUILD=$(abspath $(ECO3_UNIT))/$$name > $$log 2>&1; status=$$?; \
	  grep -E '^(UNIT |mutant |[0-9]+ of [0-9]+ mutants)' $$log | sed "s/^/$$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $$log || grep -q '^UNIT FAIL' $$log; then \
	    failed="$$failed $$name"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "unit makefiles failed:$$failed (logs in $(ECO3_UNIT))"; exit 1; }

# The list of used spares that the own checks read, generated from the connection table
.PHONY: eco3-used-spares
eco3-used-spares:
	python3 scripts/used_spares.py eco3/fix.csv --plan $(ECO2_SPARE_PLAN) -o eco3/used_spares.csv

# The specification's table of the fix's connections, from the connection table and release 1.4's stage report
.PHONY: eco3-connection-table
eco3-connection-table:
	python3 scripts/eco3_connection_table.py eco3/fix.csv $(ECO3_DIR)/layout/reports/eco3_connections.rpt \
	  -o doc/eco3_connections.rst

# Hand-off views of release 1.4, written from its layout and read back
.PHONY: eco3-views
eco3-views: eco3 eco3-sources
	$(MAKE) --no-print-directory views views-check VIEWS_LAYOUT=$(ECO3_LAYOUT) VIEWS_DIR=$(ECO3_DIR)/views \
	  VIEWS_MODEL=$(ECO3_SRC)/model/dhf_model.sv VIEWS_SIGNOFF=$(ECO3_CONFIG)

# Picture of release 1.4's south-west quarter, where the fix lies: the used spares in red, the wires of the nets that
# the stage took up in blue
.PHONY: eco3-image
eco3-image: doc/eco3_fix.png

doc/eco3_fix.png: $(ECO3_LAYOUT)/final.def eco3/used_spares.csv scripts/cells_picture.py
	awk -F, '!/^#/ && $$1 != "instance" { print $$1 }' eco3/used_spares.csv > $(ECO3_DIR)/used_cells.txt
	$(PYTHON_EXE) scripts/cells_picture.py --def $< $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) \
	  --highlight $(ECO3_DIR)/used_cells.txt --nets $(ECO3_LAYOUT)/reports/eco3_nets_taken_up.rpt \
	  --zoom 0 20 140 100 --image $@

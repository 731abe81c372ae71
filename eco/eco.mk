# ECO 1 (hole counters, release 1.1): the patched sources and the patched design's description.
# The released RTL, model and testbenches stay as they are; the patches in eco/ are applied to a copy under
# build/eco/src, from which the ECO's synthesis, sign-off bench and unit testbenches read.

ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/rtl.patch eco/bench.patch
ECO_COPIED    := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/unit/*.sv tb/unit/*.mk tb/unit/mutants/*.sed sim/*.v))
ECO_DESIGN    := $(ECO_DIR)/design.json

# Runs of the patched top testbench beyond the block's own
ECO_PLUSARGS  := +test=holes

# Patched RTL in the order of the design description: packages first, then by name
ECO_RTL_PATHS  = $(wildcard $(ECO_SRC)/rtl/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/src.stamp $(ECO_DESIGN)

$(ECO_DIR)/src.sha: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk,)

# A patch that does not apply cleanly stops the build.
$(ECO_DIR)/src.stamp: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  [ -s $$patch_file ] || { echo "$$patch_file is missing or empty"; exit 1; }; \
	  patch -p1 -d $(ECO_SRC) --forward --batch --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects"; exit 1; fi
	touch $@

# The patched design's description: the block's, with the sources, model and bench taken from the patched copy,
# and the ECO's own testbench runs added
$(ECO_DESIGN): $(ECO_DIR)/src.stamp design.json
	python3 -c 'import json, os, sys; \
	  d = json.load(open("design.json")); src = sys.argv[1]; \
	  rtl = sorted(os.listdir(os.path.join(src, "rtl"))); \
	  rtl = [f for f in rtl if f.endswith("_pkg.sv")] + [f for f in rtl if f.endswith(".sv") and not f.endswith("_pkg.sv")]; \
	  d["files"] = [os.path.join(src, "rtl", f) for f in rtl]; \
	  d["bench"]["files"] = [os.path.join(src, f) for f in d["bench"]["files"]]; \
	  d["model"] = os.path.join(src, d["model"]); \
	  d["bench"]["plusargs"] += sys.argv[3:]; \
	  open(sys.argv[2], "w").write(json.dumps(d, indent=2) + "\n")' $(ECO_SRC) $@ $(ECO_PLUSARGS)

# Unit testbenches of the patched copy
include eco/unit.mk

# ECO 4 (BG_TABLE fix) on the two releases in production: release 1.4.1 is release 1.4 with the fix, and release
# 1.2.1 is the 1.55 GHz grade, release 1.2, with the fix. Each gets its own patched sources and design description.
# The released RTL and the earlier patches stay as they are; ECO 4's patches follow the patches of the release that
# it mends, on a copy under the variant's build folder.

ECO4_PATCHES := eco/eco4_rtl.patch eco/eco4_bench.patch
ECO4_FIX     := eco4/fix.csv

# Release 1.4.1
ECO4_DIR          := build/eco4
ECO4_BASE_PATCHES := $(ECO3_PATCHES)
ECO4_CONFIG       := signoff/dhf_eco4.toml
ECO4_PLUSARGS     := +test=holes +then=tiles_clear +also=bg_fields
ECO4_PERIOD_PS    :=
ECO4_USED_SPARES  := eco3/used_spares.csv

# Release 1.2.1
GRADE4_DIR          := build/grade-eco4
GRADE4_BASE_PATCHES := $(ECO_PATCHES)
GRADE4_CONFIG       := signoff/dhf_1g55_eco4.toml
GRADE4_PLUSARGS     := +test=holes +also=bg_fields
GRADE4_PERIOD_PS    := $(GRADE_PERIOD_PS)
GRADE4_USED_SPARES  :=

# Sources and design description of one variant: $(1) is the target prefix, $(2) the variable prefix
define eco4_sources
$(2)_SRC       := $$($(2)_DIR)/src
$(2)_DESIGN    := $$($(2)_DIR)/design.json
$(2)_SYNTH     := $$($(2)_DIR)/synth
$(2)_LAYOUT    := $$(abspath $$($(2)_DIR)/layout)
$(2)_RESULTS   := $$($(2)_LAYOUT)/results
$(2)_RTL_PATHS  = $$(wildcard $$($(2)_SRC)/rtl/*_pkg.sv) $$(sort $$(filter-out %_pkg.sv,$$(wildcard $$($(2)_SRC)/rtl/*.sv)))

.PHONY: $(1)-sources
$(1)-sources: $$($(2)_DIR)/src.stamp $$($(2)_DESIGN)

$$($(2)_DIR)/src.sha: FORCE
	$$(call content_stamp,$$(ECO_COPIED) $$($(2)_BASE_PATCHES) $$(ECO4_PATCHES) eco4/eco4.mk,)

# A patch that does not apply cleanly stops the build.
$$($(2)_DIR)/src.stamp: $$($(2)_DIR)/src.sha
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp --parents $$(ECO_COPIED) $$($(2)_SRC)/
	for patch_file in $$($(2)_BASE_PATCHES) $$(ECO4_PATCHES); do \
	  [ -s $$$$patch_file ] || { echo "$$$$patch_file is missing or empty"; exit 1; }; \
	  patch -p1 -d $$($(2)_SRC) --forward --batch --no-backup-if-mismatch -s < $$$$patch_file || exit 1; \
	done
	@if find $$($(2)_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "a patch left rejects"; exit 1; fi
	touch $$@

$$($(2)_DESIGN): $$($(2)_DIR)/src.stamp design.json scripts/patched_design.py
	python3 scripts/patched_design.py design.json --src $$($(2)_SRC) --plusargs '$$($(2)_PLUSARGS)' \
	  $$(if $$($(2)_PERIOD_PS),--period-ps $$($(2)_PERIOD_PS)) -o $$@
endef

$(eval $(call eco4_sources,eco4,ECO4))
$(eval $(call eco4_sources,grade-eco4,GRADE4))

# Unit testbenches of release 1.4.1's copy, which holds ECO 3's patches beneath the fix. Each makefile of tb/unit
# runs from the copy's root, and its output goes to build/eco4/unit.
ECO4_UNIT := $(ECO4_DIR)/unit

.PHONY: eco4-unit eco4-unit-makefiles
eco4-unit: eco4-unit-makefiles eco4-unit-benches

eco4-unit-makefiles: eco4-sources
	@mkdir -p $(ECO4_UNIT); failed=; \
	for makefile in $(ECO4_SRC)/tb/unit/*.mk; do \
	  name=$$(basename $$makefile .mk); log=$(ECO4_UNIT)/$$name.log; \
	  $(MAKE) --no-print-directory -C $(ECO4_SRC) -f tb/unit/$$name.mk UNIT_BUILD=$(abspath $(ECO4_UNIT))/$$name \
	    MUTANT_BUILD=$(abspath $(ECO4_UNIT))/$$name > $$log 2>&1; status=$$?; \
	  grep -E '^(UNIT |mutant |[0-9]+ of [0-9]+ mutants)' $$log | sed "s/^/$$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $$log || grep -q '^UNIT FAIL' $$log; then \
	    failed="$$failed $$name"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "unit makefiles failed:$$failed (logs in $(ECO4_UNIT))"; exit 1; }

# Spare clusters of release 1.3 against their plan. Only that release and the metal-only fixes on it have spares, so
# the check stays out of the checks list of scripts/checks.mk, whose need_files and USED_SPARES it uses.

OPENROAD ?= openroad
SPARE_DEF ?= $(abspath build/eco2/layout)/final.def
SPARE_LEFS ?= $(LAYOUT_LEFS)
SPARE_PLAN ?= eco2/spares.csv
SPARE_REACH_UM ?= 38
# Empty leaves the cluster count unbounded
SPARE_CLUSTERS_MIN ?=
SPARE_DIR ?= build/eco2/spares

.PHONY: check-spares

# Content of every cluster, tied inputs and open outputs, and the reach of every standard cell to a spare of every
# kind. The clusters' centres go to $(SPARE_DIR)/spare_map.csv and the cells beyond reach to reach_beyond.csv.
# With USED_SPARES the listed spares are checked as a fix's and the reach is taken to the unused ones, where it is
# a figure and no longer a bound.
check-spares:
	@start=$$SECONDS; mkdir -p $(SPARE_DIR); \
	rm -f $(SPARE_DIR)/spares.log $(SPARE_DIR)/spare_map.csv $(SPARE_DIR)/reach_beyond.csv; \
	[ -n "$(SPARE_LEFS)" ] || { echo "$@: FAIL, no LEF is named"; exit 1; }; \
	$(call need_files,$@,$(SPARE_DEF) $(SPARE_PLAN) $(SPARE_LEFS) $(USED_SPARES)); \
	LEFS="$(SPARE_LEFS)" DEF=$(SPARE_DEF) PLAN=$(SPARE_PLAN) REACH_UM=$(SPARE_REACH_UM) \
	  CLUSTERS_MIN=$(SPARE_CLUSTERS_MIN) MAP=$(SPARE_DIR)/spare_map.csv USED_SPARES="$(USED_SPARES)" \
	  REACH_REPORT=$(SPARE_DIR)/reach_beyond.csv \
	  timeout 900 $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $(SPARE_DIR)/spares.log 2>&1; status=$$?; \
	grep -E '^(ok|FAIL|info|check_spares)' $(SPARE_DIR)/spares.log; \
	if [ $$status -eq 0 ] && grep -q '^check_spares: PASS' $(SPARE_DIR)/spares.log \
	    && ! grep -q '^FAIL' $(SPARE_DIR)/spares.log; then \
	  echo "$@: PASS in $$((SECONDS - start)) s, spare map in $(SPARE_DIR)/spare_map.csv"; \
	else echo "$@: FAIL in $$((SECONDS - start)) s, log in $(SPARE_DIR)/spares.log"; exit 1; fi

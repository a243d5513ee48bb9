# Release 1.2 (level spot_engine_130): release 1.1's function at 130 MHz
# built from RTL. Release 1.1's patched source with the patches of
# grade130/rtl, laid out with release 1.0's flow, constraints and outline
# and release 1.1's pins (grade130/flow) under build/g130.
G130_DIR ?= build/g130
G130_SOURCE := $(G130_DIR)/src
G130_FLOW := $(G130_DIR)/flow
G130_PERIOD_NS := 7.692
G130_RTL_FILES = $(patsubst rtl/%,$(G130_SOURCE)/rtl/%,$(RTL_FILES))
G130_PATCHES := $(sort $(wildcard grade130/rtl/*.patch))
G130_VARS = BUILD_DIR=$(G130_FLOW) RTL_DIR=$(G130_SOURCE)/rtl FLOW_EXTRA=grade130/flow CHECK_DIR=$(G130_DIR)/checks \
  LAYOUT_CHECK_DIR=$(G130_DIR)/checks/layout POWER_DIR=$(G130_DIR)/checks/power EQUIV_DIR=$(G130_DIR)/equiv \
  SIM_DIR=$(G130_DIR)/sim_power ABSTRACT_BAD_DIR=$(G130_DIR)/checks/abstract_bad \
  SIM_PERIOD_NS=$(G130_PERIOD_NS) SIM_RTL_FILES="$(G130_RTL_FILES)" \
  SIM_TB_FILES="$(addprefix $(G130_SOURCE)/,$(SIM_TB_FILES))" UTILIZATION_OPTIONS=--outline-only \
  FLOORPLAN_OPTIONS=--utilization-reported

.PHONY: g130-source

# release 1.1's patched copy with the part's patches, and its design file
$(G130_SOURCE)/.done: $(ECO_SOURCE)/.done $(G130_PATCHES) design.json grade130/grade.mk eco/relocate_design.py
	rm -rf $(G130_SOURCE)
	mkdir -p $(G130_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(G130_SOURCE)/
	for patch in $(G130_PATCHES); do patch -s -d $(G130_SOURCE) -p1 < $$patch || exit 1; done
	cp design.json $(G130_SOURCE)/design.json
	$(PYTHON) eco/relocate_design.py $(G130_SOURCE)/design.json $(G130_SOURCE)
	touch $@

g130-source: $(G130_SOURCE)/.done

# any flow target of the part: make g130-place, g130-views, g130-timing ...
g130-%: g130-source
	$(MAKE) --no-print-directory $(G130_VARS) $*

# release 1.1's bench (count_wrap included) on the part's RTL, in both simulators
G130_SIM_DIR ?= $(G130_DIR)/sim

.PHONY: g130-bench
g130-bench: g130-source
	$(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_DIR=$(G130_SIM_DIR) SIM_PERIOD_NS=$(G130_PERIOD_NS) \
	  SIM_RTL_FILES="$(G130_RTL_FILES)" \
	  SIM_TB_FILES="$(addprefix $(G130_SOURCE)/,$(SIM_TB_FILES))" \
	  SIM_TB_CHECKS="$(addprefix $(G130_SOURCE)/,$(SIM_TB_CHECKS))" \
	  SIM_TESTS="$(ECO_BENCH_TESTS)" SIM_DEFINES=SWEEP_COUNT_PRELOAD

# sign-off's function checks and its layout, timing and logic checks, each with its own output folder
G130_SIGNOFF_CONFIG := signoff/spot_engine_130.toml
G130_SIGNOFF_OUT ?= $(G130_DIR)/signoff
.PHONY: g130-signoff-function g130-signoff-layout
g130-signoff-function: g130-source
	signoff run $(G130_SIGNOFF_CONFIG) --only lock,design,bench --out $(G130_DIR)/signoff_function

g130-signoff-layout: g130-views
	signoff run $(G130_SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(G130_DIR)/signoff_layout

# The abstract is release 1.0's block for block but for the pins' antenna
# data; the comparison must fail on an abstract with one pin moved.
.PHONY: g130-abstract
g130-abstract: g130-lef $(V)/$(TOP).lef
	$(PYTHON) scripts/compare_abstract_geometry.py $(V)/$(TOP).lef $(G130_FLOW)/views/$(TOP).lef
	$(MAKE) --no-print-directory check-abstract-bad
	@if $(PYTHON) scripts/compare_abstract_geometry.py $(V)/$(TOP).lef $(ABSTRACT_BAD_DIR)/$(TOP).lef; then \
	    echo "the abstract comparison passed an abstract with a moved pin"; exit 1; fi
	@echo "the abstract comparison fails on an abstract with a moved pin, as it must"

# the part's own checks, each on the part's build
G130_OWN_CHECKS := g130-bench g130-abstract g130-check_floorplan g130-layout-checks g130-fill-timing g130-scan-shift g130-four-state \
  g130-bist-netlist g130-equiv g130-check-idle-power g130-rules-tests
.PHONY: g130-own-checks
g130-own-checks:
	@failed=0; for check in $(G130_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

# the README's pictures of the part, from its final layout and global route
doc/layout_130.png doc/congestion_130.png &: g130-source
	$(MAKE) --no-print-directory $(G130_VARS) $(G130_FLOW)/reports/6_final.png $(G130_FLOW)/reports/5_1_global_route_congestion.png
	convert $(G130_FLOW)/reports/6_final.png -resize 640x -colors 256 doc/layout_130.png
	convert $(G130_FLOW)/reports/5_1_global_route_congestion.png -resize 640x -colors 256 doc/congestion_130.png

# Release 1.2 builds byte for byte: its views equal the manifest of the run
# that released it (grade130/release_1_2_manifest.txt, written by
# scripts/release_manifest.py).
RELEASE_1_2_MANIFEST ?= grade130/release_1_2_manifest.txt
.PHONY: check-release-1.2 g130-rules-tests
check-release-1.2: g130-release-manifest
	cmp $(RELEASE_1_2_MANIFEST) $(G130_FLOW)/views/$(TOP)_manifest.txt && echo "release 1.2 views equal those of its release run"

# the rule tests of the buffer link, the resets and BIST status on the part's
# RTL, and the reset port gates' mutants
g130-rules-tests:
	$(MAKE) --no-print-directory rules-tests RULES_PART=1.2
	$(MAKE) --no-print-directory rules-mutants RULES_PART=1.2

# The four-beam derivative (level spot_engine_b4): release 2.0's RTL and
# release 1.1's bench with the derivative's patches (b4/rtl, b4/bench), its
# design file, constraints (b4/constraints) and flow settings (b4/flow, after
# the grade's steps in grade150/flow), built under build/b4.
B4_DIR ?= build/b4
B4_SOURCE := $(B4_DIR)/src
B4_FLOW := $(B4_DIR)/flow
B4_TOP := spot_engine_b4
B4_PERIOD_NS := 7.692
B4_RTL_FILES = $(B4_SOURCE)/rtl/spot_pkg.sv $(filter-out $(B4_SOURCE)/rtl/spot_pkg.sv,$(sort $(wildcard $(B4_SOURCE)/rtl/*.sv)))
B4_RTL_PATCHES := $(sort $(wildcard b4/rtl/*.patch))
B4_BENCH_PATCHES := $(sort $(wildcard b4/bench/*.patch))
B4_VARS = TOP=$(B4_TOP) BUILD_DIR=$(B4_FLOW) RTL_DIR=$(B4_SOURCE)/rtl SYNTH_SDC=b4/constraints/func.sdc ELECTRICAL_ECO=1 SLEW_ECO=1 \
  SYNTH_SDC_READ_DIRS="constraints grade150/constraints" SDC_DIR=b4/constraints SDC_DEPENDS=grade150/constraints/crossings.sdc \
  FLOW_EXTRA="grade150/flow b4/flow" CHECK_DIR=$(B4_DIR)/checks \
  LAYOUT_CHECK_DIR=$(B4_DIR)/checks/layout POWER_DIR=$(B4_DIR)/checks/power EQUIV_DIR=$(B4_DIR)/equiv \
  SIM_DIR=$(B4_DIR)/sim_power ABSTRACT_BAD_DIR=$(B4_DIR)/checks/abstract_bad \
  SIM_PERIOD_NS=$(B4_PERIOD_NS) SIM_RTL_FILES="$(B4_RTL_FILES)" \
  SIM_DEFINES='BENCH_BEAMS=4 BENCH_CASES=\"$(B4_SOURCE)/tests/cases\"' CHECK_TB_DIR=$(B4_SOURCE)/tb CHECK_DEFINES=BENCH_BEAMS=4 \
  SIM_TB_FILES="$(addprefix $(B4_SOURCE)/,$(SIM_TB_FILES))" UTILIZATION_OPTIONS=--outline-only CLOCK_CORNERS="slow typ fast" \
  FLOORPLAN_OPTIONS="--signoff-config signoff/spot_engine_b4.toml --utilization-reported"

.PHONY: b4-source

# release 2.0's copy, the derivative's patches on its RTL and bench, its
# design file, and the derivative's cases from the patched generator
$(B4_SOURCE)/.done: $(G150_SOURCE)/.done $(B4_RTL_PATCHES) $(B4_BENCH_PATCHES) b4/design.json b4/b4.mk eco/relocate_design.py
	rm -rf $(B4_SOURCE)
	mkdir -p $(B4_SOURCE)
	cp -r $(G150_SOURCE)/rtl $(G150_SOURCE)/tb $(G150_SOURCE)/model $(G150_SOURCE)/tests $(B4_SOURCE)/
	for patch in $(B4_RTL_PATCHES) $(B4_BENCH_PATCHES); do patch -s -d $(B4_SOURCE) -p1 < $$patch || exit 1; done
	if [ -n "$(B4_BENCH_PATCHES)" ]; then cd $(B4_SOURCE) && $(PYTHON) tests/gen_cases.py --beams 4 > gen_cases.log; fi
	cp b4/design.json $(B4_SOURCE)/design.json
	$(PYTHON) eco/relocate_design.py $(B4_SOURCE)/design.json $(B4_SOURCE) --data
	touch $@

b4-source: $(B4_SOURCE)/.done

# any flow target of the derivative: make b4-synth, b4-place, b4-views ...
b4-%: b4-source
	$(MAKE) --no-print-directory $(B4_VARS) $*

# Review D1: each band's placed density and the strip read and residue link
# slack at the trial placement's stage. The check must fail when a band may
# hold no more than 10% of its area.
.PHONY: b4-bands
b4-bands: b4-source
	$(MAKE) --no-print-directory $(B4_VARS) band-report BAND_STAGE=3_4_place
	@if $(MAKE) --no-print-directory $(B4_VARS) band-report BAND_STAGE=3_4_place BAND_MAX_DENSITY=10 > /dev/null 2>&1; then \
	    echo "the band check passed a density limit of 10%"; exit 1; fi
	@echo "the band check fails on a density limit of 10%, as it must"

# Macro clock arrivals against the read registers, and each read register's
# distance to its DOUT pin, as the grade's check; it must fail on a lead of 1 ns.
.PHONY: b4-macro-clocks
b4-macro-clocks: b4-source
	$(MAKE) --no-print-directory $(B4_VARS) macro-clocks-report
	@if $(MAKE) --no-print-directory $(B4_VARS) macro-clocks-report MACRO_CLOCK_MIN_LEAD=1.0 > /dev/null 2>&1; then \
	    echo "the macro clock check passed a lead of 1 ns"; exit 1; fi
	@echo "the macro clock check fails on a lead of 1 ns, as it must"

# sign-off's lock, design and bench of the derivative, and its layout and
# timing checks of the routed layout, each with its own output folder
B4_SIGNOFF_CONFIG ?= signoff/spot_engine_b4.toml
.PHONY: b4-signoff-function b4-signoff-layout
b4-signoff-function: b4-source
	signoff run $(B4_SIGNOFF_CONFIG) --only lock,design,bench --out $(B4_DIR)/signoff_function

b4-signoff-layout: b4-views
	signoff run $(B4_SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(B4_DIR)/signoff_layout

# the derivative's own checks; the releases before it must still build byte for byte
B4_OWN_CHECKS := check-release-1.0 check-release-2.0 b4-cases8 b4-bench8 b4-bench \
  b4-check_floorplan b4-bands b4-layout-checks b4-macro-clocks b4-fill-timing b4-scan-shift b4-four-state \
  b4-bist-netlist b4-bist-faults b4-equiv b4-check-idle-power b4-rules-tests
.PHONY: b4-own-checks
b4-own-checks:
	@failed=0; for check in $(B4_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

# the README's pictures of the derivative, from its final layout and global route
doc/layout_b4.png doc/congestion_b4.png &: b4-source
	$(MAKE) --no-print-directory $(B4_VARS) $(B4_FLOW)/reports/6_final.png $(B4_FLOW)/reports/5_1_global_route_congestion.png
	convert $(B4_FLOW)/reports/6_final.png -resize 640x -colors 256 doc/layout_b4.png
	convert $(B4_FLOW)/reports/5_1_global_route_congestion.png -resize 640x -colors 256 doc/congestion_b4.png

# BIST on the synthesized netlist with one read data bit of each SRAM stuck in
# turn: every run must fail and name that SRAM's BIST_FAIL bit alone.
B4_SRAMS := 0 1 2 3 4 5 6 7 16 17 18 19 20 21 22 23
.PHONY: b4-bist-faults
b4-bist-faults: b4-source
	@failed=0; for sram in $(B4_SRAMS); do \
	    log=$(B4_DIR)/checks/bist/synth_fault$$sram.log; \
	    if $(MAKE) --no-print-directory $(B4_VARS) $$log BIST_FAULT=$$sram CHECK_STAGE= > /dev/null 2>&1 \
	        && tail -1 $$log | grep -qx 'exit 0' && grep -qx 'BENCH PASS' $$log; then \
	        echo "SRAM $$sram: the faulty run passed"; failed=1; continue; fi; \
	    named=$$(grep -oE '^SRAM [0-9]+ failed' $$log | sort -u | tr '\n' ' '); \
	    if [ "$$named" = "SRAM $$sram failed " ]; then echo "SRAM $$sram: found"; \
	    else echo "SRAM $$sram: BIST named '$$named'"; failed=1; fi; \
	done; test $$failed -eq 0

# Release 3.1 builds byte for byte: its views equal the manifest of the run
# that released it (b4/release_3_1_manifest.txt, written by
# scripts/release_manifest.py). Release 3.0's manifest (run r13) stays as the
# record of the four-beam layout before the RTL repair.
RELEASE_3_1_MANIFEST ?= b4/release_3_1_manifest.txt
.PHONY: check-release-3.1 b4-rules-tests
check-release-3.1: b4-release-manifest
	cmp $(RELEASE_3_1_MANIFEST) $(B4_FLOW)/views/$(B4_TOP)_manifest.txt && echo "release 3.1 views equal those of its release run"

# the rule tests of the buffer link, the resets and BIST status on the part's
# RTL, and the reset port gates' mutants
b4-rules-tests:
	$(MAKE) --no-print-directory rules-tests RULES_PART=3.1
	$(MAKE) --no-print-directory rules-mutants RULES_PART=3.1

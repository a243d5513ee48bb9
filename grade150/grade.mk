# The 150 MHz speed grade (level spot_engine_150): release 1.1's patched
# design and bench, the grade's RTL changes (grade150/rtl/*.patch), its design
# file with core_clk at 6.666 ns, its constraints (grade150/constraints) and
# its own flow settings and steps (grade150/flow), built under build/g150.
G150_DIR ?= build/g150
G150_SOURCE := $(G150_DIR)/src
G150_FLOW := $(G150_DIR)/flow
G150_FLOW_EXTRA ?= grade150/flow
G150_PERIOD_NS := 6.666
G150_RTL_FILES = $(patsubst rtl/%,$(G150_SOURCE)/rtl/%,$(RTL_FILES))
G150_PATCHES := $(sort $(wildcard grade150/rtl/*.patch))
G150_VARS = BUILD_DIR=$(G150_FLOW) RTL_DIR=$(G150_SOURCE)/rtl SYNTH_SDC=grade150/constraints/func.sdc SYNTH_SDC_READ_DIRS=constraints \
  SDC_DIR=grade150/constraints FLOW_EXTRA=$(G150_FLOW_EXTRA) CHECK_DIR=$(G150_DIR)/checks \
  LAYOUT_CHECK_DIR=$(G150_DIR)/checks/layout POWER_DIR=$(G150_DIR)/checks/power EQUIV_DIR=$(G150_DIR)/equiv \
  SIM_DIR=$(G150_DIR)/sim_power ABSTRACT_BAD_DIR=$(G150_DIR)/checks/abstract_bad \
  SIM_PERIOD_NS=$(G150_PERIOD_NS) SIM_RTL_FILES="$(G150_RTL_FILES)" \
  SIM_TB_FILES="$(addprefix $(G150_SOURCE)/,$(SIM_TB_FILES))" UTILIZATION_OPTIONS=--outline-only FLOORPLAN_OPTIONS=--utilization-reported CLOCK_CORNERS="slow typ fast"

.PHONY: g150-source

# release 1.1's patched copy, the grade's patches on its RTL, and the grade's design file
$(G150_SOURCE)/.done: $(ECO_SOURCE)/.done $(G150_PATCHES) grade150/design.json grade150/grade.mk
	rm -rf $(G150_SOURCE)
	mkdir -p $(G150_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(G150_SOURCE)/
	for patch in $(G150_PATCHES); do patch -s -d $(G150_SOURCE) -p1 < $$patch || exit 1; done
	cp grade150/design.json $(G150_SOURCE)/design.json
	$(PYTHON) eco/relocate_design.py $(G150_SOURCE)/design.json $(G150_SOURCE)
	touch $@

g150-source: $(G150_SOURCE)/.done

# any flow target of the grade: make g150-place, g150-views, g150-timing ...
g150-%: g150-source
	$(MAKE) --no-print-directory $(G150_VARS) $*

# release 1.1's bench (count_wrap included) on the grade's RTL at 6.666 ns, in both simulators
G150_SIM_DIR ?= $(G150_DIR)/sim

.PHONY: g150-bench
g150-bench: g150-source
	$(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_DIR=$(G150_SIM_DIR) SIM_PERIOD_NS=$(G150_PERIOD_NS) \
	  SIM_RTL_FILES="$(addprefix $(G150_SOURCE)/,$(RTL_FILES))" \
	  SIM_TB_FILES="$(addprefix $(G150_SOURCE)/,$(SIM_TB_FILES))" \
	  SIM_TB_CHECKS="$(addprefix $(G150_SOURCE)/,$(SIM_TB_CHECKS))" \
	  SIM_TESTS="$(ECO_BENCH_TESTS)" SIM_DEFINES=SWEEP_COUNT_PRELOAD

# setup slack by path class at one stage, slow corner, func and bist
G150_CLASS_STAGE ?= 3_4_place
.PHONY: g150-endpoint-classes
g150-endpoint-classes: g150-source
	$(MAKE) --no-print-directory $(G150_VARS) endpoint-classes CLASS_STAGE=$(G150_CLASS_STAGE)

# sign-off's lock, design and bench of the grade, with their own output folder
G150_SIGNOFF_CONFIG := signoff/spot_engine_150.toml
.PHONY: g150-signoff-function g150-workload-period
g150-signoff-function: g150-source
	signoff run $(G150_SIGNOFF_CONFIG) --only lock,design,bench --out $(G150_DIR)/signoff_function

# The bench runs at the grade's period: the workload window over its core
# cycles is 6.666 ns within 1%, from the grade's bench figures. The check must
# fail on release 1.1's bench figures, taken with the 130 MHz design file.
G150_WORKLOAD_REPORT ?= $(G150_DIR)/signoff_function/report.json
G150_WORKLOAD_REPORT_130 ?= $(ECO_DIR)/signoff_function/report.json
$(G150_WORKLOAD_REPORT_130):
	$(MAKE) --no-print-directory eco-signoff-function

g150-workload-period: $(G150_WORKLOAD_REPORT_130)
	$(PYTHON) scripts/check_workload_period.py $(G150_WORKLOAD_REPORT) --period $(G150_PERIOD_NS)
	@test -f $(G150_WORKLOAD_REPORT_130) || { echo "no bench figures of the 130 MHz design file in $(G150_WORKLOAD_REPORT_130)"; exit 1; }
	@if $(PYTHON) scripts/check_workload_period.py $(G150_WORKLOAD_REPORT_130) --period $(G150_PERIOD_NS); then \
	    echo "the period check passed the 130 MHz design file's bench"; exit 1; fi
	@echo "the period check fails on the 130 MHz design file's bench, as it must"

# The abstract is release 1.0's (and so release 1.1's) block for block but
# for the pins' antenna data, which follow the wiring behind each pin; the
# comparison must fail on an abstract with one pin moved.
.PHONY: g150-abstract
g150-abstract: g150-lef $(V)/$(TOP).lef
	$(PYTHON) scripts/compare_abstract_geometry.py $(V)/$(TOP).lef $(G150_FLOW)/views/$(TOP).lef
	$(MAKE) --no-print-directory check-abstract-bad
	@if $(PYTHON) scripts/compare_abstract_geometry.py $(V)/$(TOP).lef $(ABSTRACT_BAD_DIR)/$(TOP).lef; then \
	    echo "the abstract comparison passed an abstract with a moved pin"; exit 1; fi
	@echo "the abstract comparison fails on an abstract with a moved pin, as it must"

# Macro clock arrivals against the read registers, and each read register's
# distance to its DOUT pin, on the finished layout. The check must fail when
# every macro must lead its registers by a whole nanosecond.
.PHONY: g150-macro-clocks
g150-macro-clocks: g150-source
	$(MAKE) --no-print-directory $(G150_VARS) macro-clocks-report
	@if $(MAKE) --no-print-directory $(G150_VARS) macro-clocks-report MACRO_CLOCK_MIN_LEAD=1.0 > /dev/null 2>&1; then \
	    echo "the macro clock check passed a lead of 1 ns"; exit 1; fi
	@echo "the macro clock check fails on a lead of 1 ns, as it must"

# the grade's own checks, each on the grade's build
G150_OWN_CHECKS := check-release-1.0 g150-abstract g150-workload-period g150-check_floorplan \
  g150-layout-checks g150-macro-clocks g150-fill-timing g150-scan-shift g150-four-state g150-bist-netlist \
  g150-equiv g150-check-idle-power
.PHONY: g150-own-checks
g150-own-checks:
	@failed=0; for check in $(G150_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

# sign-off's layout, timing and logic checks of the routed grade, with their own output folder
.PHONY: g150-signoff-layout
g150-signoff-layout: g150-views
	signoff run $(G150_SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(G150_DIR)/signoff_layout

# the README's pictures of the grade, from its final layout and global route
doc/layout_150.png doc/congestion_150.png &: g150-source
	$(MAKE) --no-print-directory $(G150_VARS) $(G150_FLOW)/reports/6_final.png $(G150_FLOW)/reports/5_1_global_route_congestion.png
	convert $(G150_FLOW)/reports/6_final.png -resize 640x -colors 256 doc/layout_150.png
	convert $(G150_FLOW)/reports/5_1_global_route_congestion.png -resize 640x -colors 256 doc/congestion_150.png

# Release 2.0 still builds byte for byte: its views equal the manifest of
# run r11 (grade150/release_2_0_manifest.txt, written by scripts/release_manifest.py).
RELEASE_2_0_MANIFEST ?= grade150/release_2_0_manifest.txt
.PHONY: check-release-2.0
check-release-2.0: g150-release-manifest
	cmp $(RELEASE_2_0_MANIFEST) $(G150_FLOW)/views/$(TOP)_manifest.txt && echo "release 2.0 views equal those of run r11"

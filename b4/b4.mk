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
B4_VARS = TOP=$(B4_TOP) BUILD_DIR=$(B4_FLOW) RTL_DIR=$(B4_SOURCE)/rtl SYNTH_SDC=b4/constraints/func.sdc ELECTRICAL_ECO=1 \
  SYNTH_SDC_READ_DIRS="constraints grade150/constraints" SDC_DIR=b4/constraints SDC_DEPENDS=grade150/constraints/crossings.sdc \
  FLOW_EXTRA="grade150/flow b4/flow" CHECK_DIR=$(B4_DIR)/checks \
  LAYOUT_CHECK_DIR=$(B4_DIR)/checks/layout POWER_DIR=$(B4_DIR)/checks/power EQUIV_DIR=$(B4_DIR)/equiv \
  SIM_DIR=$(B4_DIR)/sim_power ABSTRACT_BAD_DIR=$(B4_DIR)/checks/abstract_bad \
  SIM_PERIOD_NS=$(B4_PERIOD_NS) SIM_RTL_FILES="$(B4_RTL_FILES)" \
  SIM_DEFINES='BENCH_BEAMS=4 BENCH_CASES=\"$(B4_SOURCE)/tests/cases\"' CHECK_TB_DIR=$(B4_SOURCE)/tb CHECK_DEFINES=BENCH_BEAMS=4 \
  SIM_TB_FILES="$(addprefix $(B4_SOURCE)/,$(SIM_TB_FILES))" UTILIZATION_OPTIONS=--outline-only CLOCK_CORNERS="slow typ fast"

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

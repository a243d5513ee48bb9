# Release 2.4 (level spot_engine_150t): release 2.2's function at 150 MHz
# built from RTL. Release 2.2's source copy with the power patch and the RTL
# repair of grade150t/rtl and the bench patches of grade150t/bench, built
# under build/g150t with the flow steps of releases 2.0 and 2.1 and its own.
G150T_DIR ?= build/g150t
G150T_SOURCE := $(G150T_DIR)/src
G150T_FLOW := $(G150T_DIR)/flow
G150T_RTL_PATCHES := $(sort $(wildcard grade150t/rtl/*.patch))
G150T_BENCH_PATCHES := $(sort $(wildcard grade150t/bench/*.patch))
G150T_RTL_FILES = $(patsubst rtl/%,$(G150T_SOURCE)/rtl/%,$(RTL_FILES))

$(G150T_SOURCE)/.done: $(TRIM_SOURCE)/.done $(G150T_RTL_PATCHES) $(G150T_BENCH_PATCHES) eco/beam_trim/design.json \
  grade150t/grade.mk eco/relocate_design.py
	rm -rf $(G150T_SOURCE)
	mkdir -p $(G150T_SOURCE)
	cp -r $(TRIM_SOURCE)/rtl $(TRIM_SOURCE)/tb $(TRIM_SOURCE)/model $(TRIM_SOURCE)/tests $(G150T_SOURCE)/
	for patch in $(G150T_RTL_PATCHES) $(G150T_BENCH_PATCHES); do patch -s -d $(G150T_SOURCE) -p1 < $$patch || exit 1; done
	cd $(G150T_SOURCE) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	sed 's|"BENCH_CASES=\\"$(TRIM_SOURCE)/tests/cases\\""|"BENCH_CASES=\\"$(G150T_SOURCE)/tests/cases\\""|' \
	    eco/beam_trim/design.json > $(G150T_SOURCE)/design.json
	grep -q 'BENCH_CASES=\\"$(G150T_SOURCE)/tests/cases\\"' $(G150T_SOURCE)/design.json
	$(PYTHON) eco/relocate_design.py $(G150T_SOURCE)/design.json $(G150T_SOURCE) --data
	touch $@

.PHONY: g150t-source
g150t-source: $(G150T_SOURCE)/.done

# Registers that load in every core cycle of a line: dither terms,
# interpolated position and the beam cycle count, as in release 2.1.
G150T_GATE_EXCEPT ?= $(G150LP_GATE_EXCEPT)
G150T_VARS = BUILD_DIR=$(G150T_FLOW) RTL_DIR=$(G150T_SOURCE)/rtl SYNTH_SDC=grade150lp/constraints/synth.sdc \
  SYNTH_SDC_READ_DIRS="constraints grade150/constraints grade150lp/constraints grade150t/constraints" \
  SDC_DIR=grade150t/constraints SDC_DEPENDS="$(wildcard grade150/constraints/*.sdc grade150lp/constraints/*.sdc)" \
  CLOCK_GATE_CELL=sg13g2_slgcp_1 CLOCK_GATE_MIN_BITS=8 CLOCK_GATE_EXCEPT="$(G150T_GATE_EXCEPT)" \
  FLOW_EXTRA="grade150/flow grade150t/flow" CHECK_DIR=$(G150T_DIR)/checks \
  LAYOUT_CHECK_DIR=$(G150T_DIR)/checks/layout POWER_DIR=$(G150T_DIR)/checks/power EQUIV_DIR=$(G150T_DIR)/equiv \
  SIM_DIR=$(G150T_DIR)/sim_power ABSTRACT_BAD_DIR=$(G150T_DIR)/checks/abstract_bad \
  SIM_PERIOD_NS=$(G150_PERIOD_NS) SIM_RTL_FILES="$(G150T_RTL_FILES)" \
  SIM_TB_FILES="$(addprefix $(G150T_SOURCE)/,$(SIM_TB_FILES))" UTILIZATION_OPTIONS=--outline-only \
  FLOORPLAN_OPTIONS=--utilization-reported CLOCK_CORNERS="slow typ fast" \
  ELECTRICAL_ECO=1 EQUIV_STAGES=$(G150T_FLOW)/synth_hints EQUIV_SCAN_HOLD="scan_en: 0, test_mode: 0"

-include grade150t/bench/bench.mk
-include grade150t/measure.mk
-include grade150t/checks.mk

# any flow target of release 2.4: make g150t-synth, g150t-place, g150t-views ...
g150t-%: g150t-source
	$(MAKE) --no-print-directory $(G150T_VARS) $*

# Every run of release 2.2's bench in both simulators on release 2.4's RTL, at
# the grade's period; the power patch's assertions hold in each.
G150T_SIM_DIR ?= $(G150T_DIR)/sim
G150T_BENCH_TESTS ?= $(TRIM_BENCH_TESTS) workload_active
G150T_SIM = $(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_PERIOD_NS=$(G150_PERIOD_NS) \
  SIM_TB_FILES="$(addprefix $(G150T_SOURCE)/,$(SIM_TB_FILES))" \
  SIM_TB_CHECKS="$(addprefix $(G150T_SOURCE)/,$(SIM_TB_CHECKS))" \
  SIM_DEFINES='SWEEP_COUNT_PRELOAD BENCH_CASES=\"$(G150T_SOURCE)/tests/cases\" BENCH_REFERENCE_CASES=\"$(G150_SOURCE)/tests/cases\"'

.PHONY: g150t-bench
g150t-bench: g150t-source
	$(G150T_SIM) SIM_DIR=$(G150T_SIM_DIR) SIM_RTL_FILES="$(G150T_RTL_FILES)" SIM_TESTS="$(G150T_BENCH_TESTS)"
	@for sim in verilator poppy; do for part in $(TRIM_PARTS); do \
	    result="$$($(call trim_part,$(G150T_SIM_DIR)/$$sim/workload_trim.log,$$part))"; \
	    test "$$result" = "0 none" || { echo "$$sim workload_trim part $$part: $$result"; exit 1; }; \
	done; done
	@echo "release 2.2's bench passes every run on release 2.4's RTL in both simulators"

# The power patch's own mutants: each must fail a run of release 2.2's bench
# on release 2.4's RTL. A hold forced open changes no port, so the
# assertion strip_capture_held must catch it.
G150T_MUTANTS_DIR ?= $(G150T_DIR)/checks/mutants
G150T_MUTANT_TESTS ?= workload workload_trim bist reset_core
.PHONY: g150t-power-mutants
g150t-power-mutants: g150t-source
	$(PYTHON) eco/beam_trim/trim_mutants.py grade150t/power_mutants.txt --source $(G150T_SOURCE) --out $(G150T_MUTANTS_DIR) \
	    --make "$(MAKE)" --simulator poppy --tests "$(G150T_MUTANT_TESTS)" --rtl-files "$(RTL_FILES)" \
	    --tb-files "$(SIM_TB_FILES)" --tb-checks "$(SIM_TB_CHECKS)" --period $(G150_PERIOD_NS) --least 10 \
	    --defines 'SWEEP_COUNT_PRELOAD BENCH_CASES=\"$(G150T_MUTANTS_DIR)/source/tests/cases\" BENCH_REFERENCE_CASES=\"$(G150_SOURCE)/tests/cases\"' \
	    --parallel $(or $(G150T_MUTANTS_AT_ONCE),2)

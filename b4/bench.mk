# The bench with the beam count as a define (BENCH_BEAMS, default 8), from the
# patches in b4/bench. At eight beams it runs on release 2.0's RTL and its
# generator must write the locked cases. At four it runs on the derivative's
# RTL with the cases that make b4-source generates into its copy.
B4_BENCH_DIR ?= build/b4_bench
B4_BENCH_COPY := $(B4_BENCH_DIR)/src8
B4_BENCH_LOCKED_CASES ?= tests/cases
B4_BENCH_TESTS ?= $(ECO_BENCH_TESTS) lines

.PHONY: b4-bench8 b4-cases8 b4-bench

# release 2.0's bench, model and generator with the patches applied
$(B4_BENCH_COPY)/.done: $(G150_SOURCE)/.done $(wildcard b4/bench/*.patch) b4/bench.mk
	rm -rf $(B4_BENCH_COPY)
	mkdir -p $(B4_BENCH_COPY)
	cp -r $(G150_SOURCE)/tb $(G150_SOURCE)/model $(G150_SOURCE)/tests $(B4_BENCH_COPY)/
	for patch in $(sort $(wildcard b4/bench/*.patch)); do patch -s -d $(B4_BENCH_COPY) -p1 < $$patch || exit 1; done
	touch $@

# the twelve runs of g150-bench, at the grade's period
b4-bench8: g150-source $(B4_BENCH_COPY)/.done
	$(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_DIR=$(B4_BENCH_DIR)/sim8 SIM_PERIOD_NS=$(G150_PERIOD_NS) \
	  SIM_RTL_FILES="$(addprefix $(G150_SOURCE)/,$(RTL_FILES))" \
	  SIM_TB_FILES="$(addprefix $(B4_BENCH_COPY)/,$(SIM_TB_FILES))" \
	  SIM_TB_CHECKS="$(addprefix $(B4_BENCH_COPY)/,$(SIM_TB_CHECKS))" \
	  SIM_TESTS="$(ECO_BENCH_TESTS)" SIM_DEFINES="SWEEP_COUNT_PRELOAD BENCH_BEAMS=8"

# The cases are written into a folder of their own, so that a failed
# comparison leaves both sets to look at.
b4-cases8: $(B4_BENCH_COPY)/.done
	rm -rf $(B4_BENCH_DIR)/cases8
	mkdir -p $(B4_BENCH_DIR)/cases8
	cp -r $(B4_BENCH_COPY)/model $(B4_BENCH_COPY)/tests $(B4_BENCH_DIR)/cases8/
	rm -rf $(B4_BENCH_DIR)/cases8/tests/cases
	$(PYTHON) $(B4_BENCH_DIR)/cases8/model/spot_model.py --self-test
	$(PYTHON) $(B4_BENCH_DIR)/cases8/tests/gen_cases.py --beams 8
	diff -r $(B4_BENCH_LOCKED_CASES) $(B4_BENCH_DIR)/cases8/tests/cases
	@echo "the generator at eight beams writes $(B4_BENCH_LOCKED_CASES) byte for byte"

# The derivative's runs read their cases from its copy, so the folder is
# passed to the bench as a string define, quoted for the shell.
b4-bench: b4-source
	$(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_DIR=$(B4_BENCH_DIR)/sim4 SIM_PERIOD_NS=$(B4_PERIOD_NS) \
	  SIM_RTL_FILES="$(B4_RTL_FILES)" \
	  SIM_TB_FILES="$(addprefix $(B4_SOURCE)/,$(SIM_TB_FILES))" \
	  SIM_TB_CHECKS="$(addprefix $(B4_SOURCE)/,$(SIM_TB_CHECKS))" \
	  SIM_TESTS="$(B4_BENCH_TESTS)" \
	  SIM_DEFINES='SWEEP_COUNT_PRELOAD BENCH_BEAMS=4 BENCH_CASES=\"$(B4_SOURCE)/tests/cases\"'

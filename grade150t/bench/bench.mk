# The active workload of release 2.3: release 2.2's copy with the active case
# in its generator and the workload_active run in its bench
# (grade150t/bench/active.patch), built under build/g150t/bench. A power run
# takes it with -D src=$(G150T_BENCH_SOURCE).
G150T_BENCH_DIR ?= build/g150t/bench
G150T_BENCH_SOURCE := $(G150T_BENCH_DIR)/src
G150T_BENCH_CASES := $(G150T_BENCH_SOURCE)/tests/cases
G150T_BENCH_ACTIVE_PATCH := grade150t/bench/active.patch
G150T_BENCH_RTL_FILES = $(patsubst rtl/%,$(G150T_BENCH_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: g150t-bench-source g150t-bench-cases g150t-bench-active g150t-active-activity

# Every case is generated again in the copy. Its design file runs
# workload_active in place of registers, because sign-off takes twelve runs
# at most, and its bench reads the copy's cases.
$(G150T_BENCH_SOURCE)/.done: $(TRIM_SOURCE)/.done $(G150T_BENCH_ACTIVE_PATCH) eco/beam_trim/design.json eco/relocate_design.py grade150t/bench/bench.mk
	rm -rf $(G150T_BENCH_SOURCE)
	mkdir -p $(G150T_BENCH_SOURCE)
	cp -r $(TRIM_SOURCE)/rtl $(TRIM_SOURCE)/tb $(TRIM_SOURCE)/model $(TRIM_SOURCE)/tests $(G150T_BENCH_SOURCE)/
	patch -s -d $(G150T_BENCH_SOURCE) -p1 < $(G150T_BENCH_ACTIVE_PATCH)
	rm -rf $(G150T_BENCH_CASES)
	cd $(G150T_BENCH_SOURCE) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	cp eco/beam_trim/design.json $(G150T_BENCH_SOURCE)/design.json
	$(PYTHON) eco/relocate_design.py $(G150T_BENCH_SOURCE)/design.json $(G150T_BENCH_SOURCE) --data
	sed -i -e 's|"+test=registers"|"+test=workload_active"|' \
	    -e 's|BENCH_CASES=\\"[^\\]*\\"|BENCH_CASES=\\"$(G150T_BENCH_CASES)\\"|' $(G150T_BENCH_SOURCE)/design.json
	grep -q '"+test=workload_active"' $(G150T_BENCH_SOURCE)/design.json
	! grep -q '"+test=registers"' $(G150T_BENCH_SOURCE)/design.json
	test $$(grep -c '"+test=' $(G150T_BENCH_SOURCE)/design.json) -le 12
	grep -q 'BENCH_CASES=\\"$(G150T_BENCH_CASES)\\"' $(G150T_BENCH_SOURCE)/design.json
	touch $@

g150t-bench-source: $(G150T_BENCH_SOURCE)/.done

# the model's self-test, and every case of release 2.2 byte for byte beside the active one
g150t-bench-cases: $(G150T_BENCH_SOURCE)/.done
	$(PYTHON) $(G150T_BENCH_SOURCE)/model/spot_model.py --self-test
	@count=0; for file in $(TRIM_SOURCE)/tests/cases/*.hex; do \
	    cmp $$file $(G150T_BENCH_CASES)/$${file##*/} || exit 1; count=$$((count + 1)); \
	done; \
	test $$count -gt 0 || { echo "no cases in $(TRIM_SOURCE)/tests/cases"; exit 1; }; \
	test $$(ls $(G150T_BENCH_CASES) | grep -vc '^active_') -eq $$count || { echo "the copy holds other new cases"; exit 1; }; \
	for part in mesh bitmap expected setup trims; do \
	    test -s $(G150T_BENCH_CASES)/active_$$part.hex || { echo "no active_$$part.hex"; exit 1; }; \
	done; \
	echo "the copy's generator writes release 2.2's $$count case files byte for byte, and the active case"

# Changed bits per cycle of each lane, over the expected sweeps of the active
# case and of release 2.2's peak_trim and mixed cases.
g150t-active-activity: g150t-bench-cases
	$(PYTHON) -c 'import sys; sys.path.insert(0, sys.argv[1]); import gen_cases; print("\n".join(gen_cases.activity(name) for name in sys.argv[2:]))' \
	    $(G150T_BENCH_SOURCE)/tests active peak_trim mixed

# workload_active on the copy's RTL at the grade's period, in both simulators,
# with the defines of sign-off's bench
G150T_BENCH_SIM_DIR ?= $(G150T_BENCH_DIR)/sim
G150T_BENCH_LOGS = $(foreach sim,verilator poppy,$(G150T_BENCH_SIM_DIR)/$(sim)/workload_active.log)

g150t-bench-active: g150t-bench-cases
	@status=0; \
	$(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_DIR=$(G150T_BENCH_SIM_DIR) SIM_PERIOD_NS=$(G150_PERIOD_NS) \
	  SIM_RTL_FILES="$(G150T_BENCH_RTL_FILES)" \
	  SIM_TB_FILES="$(addprefix $(G150T_BENCH_SOURCE)/,$(SIM_TB_FILES))" \
	  SIM_TB_CHECKS="$(addprefix $(G150T_BENCH_SOURCE)/,$(SIM_TB_CHECKS))" \
	  SIM_TESTS=workload_active SIM_DEFINES='BENCH_CASES=\"$(G150T_BENCH_CASES)\"' || status=1; \
	for log in $(G150T_BENCH_LOGS); do \
	    echo "$$log:"; \
	    grep -E '^FIGURE workload_|^FIGURE sweep_cycles|pixel bus' $$log || { echo "no window figures"; status=1; }; \
	    test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" || { echo "$$log does not end in BENCH PASS"; status=1; }; \
	done; \
	exit $$status

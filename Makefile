include tools/flow.mk
include flow/flow.mk
include flow/views.mk
include flow/fill.mk
include flow/fill_timing.mk
include tools/sim.mk
include tools/equiv.mk
include tools/checks.mk
include scripts/checks.mk
include tools/power.mk
include eco/eco.mk
include grade130/grade.mk
include grade150/grade.mk
include b4/b4.mk
include b4/bench.mk
include grade150lp/grade.mk
include scripts/power_table.mk
include eco/beam_trim/trim.mk
include grade150t/grade.mk
include tools/rules.mk

SIGNOFF_CONFIG ?= signoff/spot_engine.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: ci signoff signoff-1.0 signoff-function signoff-layout signoff-early own-checks
.PHONY: eco-signoff-function eco-signoff-frozen

# function checks of the sign-off command, with their own output folder
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# layout, timing and logic checks of the routed design, with their own output folder
SIGNOFF_LAYOUT_CHECKS := placement,macros,grid,routing,antenna,parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,structure,crossings

signoff-layout: views
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout

# constraints and placement of the placed design, before routing
signoff-early: $(B)/3_4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_4_place.def

# the project's own checks of what the sign-off command does not measure
OWN_CHECKS := check_floorplan check-abstract-bad layout-checks check-idle-power fill-timing scan-shift four-state bist-netlist equiv \
  check-bist-clock-1.0

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

# release 1.0, as its own configuration judges it
signoff-1.0: views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory release-manifest timing-model-table

ECO_SIGNOFF_CONFIG ?= signoff/spot_engine_eco.toml
ECO_SIGNOFF_OUT ?= build/eco/signoff
G150_SIGNOFF_OUT ?= build/g150/signoff
G150LP_SIGNOFF_OUT ?= build/g150lp/signoff
B4_SIGNOFF_OUT ?= build/b4/signoff

# cores for each sign-off run; make signoff runs them one after another
SIGNOFF_CORES ?= 12

.PHONY: signoff-2.0 signoff-2.1 signoff-3.1 build-1.0 build-2.0 build-2.1 build-3.1 build-releases
.PHONY: judge-2.0 judge-2.1 judge-3.1 checks-2.0 checks-2.1 checks-3.1

# release 1.0, the frozen block, which the later parts take their outline, pins and abstract from
build-1.0:
	$(MAKE) --no-print-directory -j1 views

# release 1.2: release 1.1's function built from RTL with release 1.0's flow and outline
.PHONY: build-1.2 judge-1.2 checks-1.2 signoff-1.2
build-1.2:
	$(MAKE) --no-print-directory -j1 g130-views

judge-1.2:
	signoff run $(G130_SIGNOFF_CONFIG) --out $(G130_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-1.2:
	@status=0; \
	$(MAKE) --no-print-directory g130-own-checks || status=1; \
	$(MAKE) --no-print-directory g130-release-manifest || { echo "release 1.2 manifest failed"; status=1; }; \
	$(MAKE) --no-print-directory g130-timing-model-table || { echo "release 1.2 timing-model table failed"; status=1; }; \
	exit $$status

signoff-1.2: build-1.0 build-1.2
	$(MAKE) --no-print-directory judge-1.2
	$(MAKE) --no-print-directory checks-1.2

# release 2.0, the 150 MHz grade, with release 1.1's pins and abstract
build-2.0:
	$(MAKE) --no-print-directory -j1 g150-views

judge-2.0:
	signoff run $(G150_SIGNOFF_CONFIG) --out $(G150_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-2.0:
	$(MAKE) --no-print-directory g150-own-checks G150_WORKLOAD_REPORT=$(G150_SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory g150-release-manifest g150-timing-model-table

signoff-2.0: build-1.0 build-2.0
	$(MAKE) --no-print-directory judge-2.0
	$(MAKE) --no-print-directory checks-2.0

# release 2.1, the 150 MHz grade with clock gates from synthesis, a drop-in for release 2.0
build-2.1:
	$(MAKE) --no-print-directory -j1 g150lp-views

judge-2.1:
	signoff run $(G150LP_SIGNOFF_CONFIG) --out $(G150LP_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-2.1:
	$(MAKE) --no-print-directory g150lp-own-checks G150LP_POWER_RUN=$(G150LP_SIGNOFF_OUT)
	$(MAKE) --no-print-directory g150lp-release-manifest g150lp-timing-model-table
	$(MAKE) --no-print-directory g150lp-power-table G150LP_POWER_RUN=$(G150LP_SIGNOFF_OUT)
	$(MAKE) --no-print-directory g150lp-wire-agreement WIRE_RUN=$(G150LP_SIGNOFF_OUT)

signoff-2.1: build-1.0 build-2.0 build-2.1
	$(MAKE) --no-print-directory judge-2.1
	$(MAKE) --no-print-directory checks-2.1

# release 3.1, the four-beam derivative
build-3.1:
	$(MAKE) --no-print-directory -j1 b4-views

judge-3.1:
	signoff run $(B4_SIGNOFF_CONFIG) --out $(B4_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-3.1:
	@status=0; \
	$(MAKE) --no-print-directory b4-own-checks || status=1; \
	$(MAKE) --no-print-directory b4-release-manifest || { echo "release 3.1 manifest failed"; status=1; }; \
	$(MAKE) --no-print-directory b4-timing-model-table || { echo "release 3.1 timing-model table failed"; status=1; }; \
	exit $$status

signoff-3.1: build-1.0 build-3.1
	$(MAKE) --no-print-directory judge-3.1
	$(MAKE) --no-print-directory checks-3.1

# Every release is rebuilt, two flows at a time with the thread count that
# made their manifests (THREADS). The current parts' whole sign-off runs then
# go one after another, each under the memory sampler, because side by side
# they need more than the machine's 47 GB and starve the mutant proofs of
# CPU. Each part's own checks, manifest and timing-model table follow, one
# part at a time since they share the earlier releases' views, and each runs
# whatever the others gave. Every released part is compared with the
# manifest of the run that released it, and the summary has a line for each
# check (build/logs/signoff_summary.txt).
CURRENT_PARTS := 1.2 2.4 3.1
SIGNOFF_MANIFEST_CHECKS := check-release-1.0 check-release-2.0 check-release-2.1 check-release-1.2 check-release-2.4 check-release-3.1
build-releases:
	$(MAKE) --no-print-directory -j1 eco-source g130-source g150-source b4-source trim-source g150t-source
	$(MAKE) --no-print-directory -j2 build-1.0 build-2.0
	$(MAKE) --no-print-directory -j2 build-3.1 build-2.1
	$(MAKE) --no-print-directory -j2 build-1.2 build-2.4

signoff: build-releases
	@mkdir -p build/logs
	@for part in $(CURRENT_PARTS); do \
	    echo "sign-off run of release $$part on $(SIGNOFF_CORES) cores: build/logs/judge-$$part.log"; \
	    rm -f build/logs/judge-$$part.status; \
	    $(PYTHON) scripts/peak_memory.py --out build/logs/judge-$$part.peak -- \
	        $(MAKE) --no-print-directory judge-$$part > build/logs/judge-$$part.log 2>&1; \
	    echo $$? > build/logs/judge-$$part.status; \
	done
	@summary=build/logs/signoff_summary.txt; : > $$summary; status=0; \
	for part in $(CURRENT_PARTS); do \
	    if $(MAKE) --no-print-directory checks-$$part > build/logs/checks-$$part.log 2>&1; \
	    then echo "pass  release $$part: own checks, manifest and timing-model table (build/logs/checks-$$part.log)" >> $$summary; \
	    else echo "fail  release $$part: own checks, manifest or timing-model table (build/logs/checks-$$part.log)" >> $$summary; status=1; fi; \
	    grep -E '^own check .* (passed|failed)$$' build/logs/checks-$$part.log | sed 's/^/      /' >> $$summary; \
	done; \
	for check in $(SIGNOFF_MANIFEST_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > build/logs/$$check.log 2>&1; \
	    then echo "pass  $$check" >> $$summary; else echo "fail  $$check" >> $$summary; status=1; fi; \
	done; \
	for part in $(CURRENT_PARTS); do \
	    verdict=$$(grep -E '^SIGNOFF ' build/logs/judge-$$part.log | tail -1); \
	    peak=$$(awk '/^peak_gb:/ { printf "peak %s GB", $$2 } /^elapsed_min:/ { printf ", %s min", $$2 }' build/logs/judge-$$part.peak 2>/dev/null); \
	    echo "      release $$part: $${verdict:-no verdict}; sign-off exit $$(cat build/logs/judge-$$part.status); $${peak:-no peak measured}" >> $$summary; \
	    test -n "$$verdict" || status=1; \
	    test "$$(cat build/logs/judge-$$part.status)" = 0 || status=1; \
	done; \
	cat $$summary; echo "make signoff: exit $$status"; exit $$status

# release 1.1's function checks, with their own output folder
eco-signoff-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff_function

# continuous integration: every step runs, and the last line counts them.
# The three parts' chains and the released parts' function checks run side
# by side, each in its own log under build/logs, once the patched sources are
# made; the steps that read another chain's results run after them. The placed design's early sign-off is
# left out, since the layout and timing checks of the routed design judge the
# same constraints and more; release-manifest runs inside check-release-1.0,
# and the abstract's failure on a moved pin inside g150-abstract.
CI_SOURCES := eco-source g130-source g150-source b4-source trim-source g150t-source
CI_CHAIN_1 := views check-release-1.0 signoff-layout check_floorplan \
  fill-timing equiv scan-shift four-state bist-netlist \
  g130-signoff-function g130-views check-release-1.2 g130-signoff-layout g130-equiv g130-rules-tests
CI_CHAIN_2 := g150-signoff-function g150-views check-release-2.0 g150-signoff-layout g150-equiv
CI_CHAIN_3 := b4-signoff-function b4-bench8 b4-views check-release-3.1 b4-signoff-layout b4-equiv b4-rules-tests
CI_CHAIN_4 := signoff-function eco-signoff-function trim-signoff-function trim-mutants rules-tests-unrepaired
CI_CHAIN_5 := g150lp-signoff-function g150lp-views g150lp-gate-test-enable g150lp-signoff-layout g150lp-equiv
CI_CHAIN_6 := g150t-signoff-function g150t-views check-release-2.4 g150t-signoff-layout g150t-equiv g150t-power-mutants \
  g150t-rules-tests
CI_AFTER := g150-workload-period g150-abstract g150lp-abstract

# one chain: each step's result line goes to the chain's tally file
ci_chain = tally=build/logs/ci_$(1).tally; : > $$tally; for step in $(2); do \
	    if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> $$tally; \
	    else echo "fail $$step" >> $$tally; fi; done

.PHONY: ci ci-chain-1 ci-chain-2 ci-chain-3 ci-chain-4 ci-chain-5 ci-chain-6 ci-after
ci-chain-1:
	@$(call ci_chain,1,$(CI_CHAIN_1))
ci-chain-2:
	@$(call ci_chain,2,$(CI_CHAIN_2))
ci-chain-3:
	@$(call ci_chain,3,$(CI_CHAIN_3))
ci-chain-4:
	@$(call ci_chain,4,$(CI_CHAIN_4))
ci-chain-5:
	@$(call ci_chain,5,$(CI_CHAIN_5))
ci-chain-6:
	@$(call ci_chain,6,$(CI_CHAIN_6))
ci-after:
	@$(call ci_chain,after,$(CI_AFTER))

ci:
	@mkdir -p build/logs
	@echo "free disk and memory at the start (the six chains' build folder takes about 21 GB):"; df -h . | tail -1; free -g | sed -n 2p
	$(MAKE) --no-print-directory -j1 $(CI_SOURCES)
	@for chain in 1 2 3 4 5 6; do \
	    ( $(MAKE) --no-print-directory ci-chain-$$chain > build/logs/ci_$$chain.log 2>&1 ) & \
	done; wait
	@$(MAKE) --no-print-directory ci-after > build/logs/ci_after.log 2>&1 || true
	@for chain in 1 2 3 4 5 6 after; do \
	    cat build/logs/ci_$$chain.tally; \
	    if grep -q '^fail' build/logs/ci_$$chain.tally; then echo "== end of build/logs/ci_$$chain.log"; tail -40 build/logs/ci_$$chain.log; fi; \
	done
	@passed=$$(cat build/logs/ci_*.tally | grep -c '^pass'); failed=$$(cat build/logs/ci_*.tally | grep -c '^fail'); \
	expected=$(words $(CI_CHAIN_1) $(CI_CHAIN_2) $(CI_CHAIN_3) $(CI_CHAIN_4) $(CI_CHAIN_5) $(CI_CHAIN_6) $(CI_AFTER)); \
	echo "$$passed passed, $$failed failed, of $$expected steps"; test $$failed -eq 0 && test $$passed -eq $$expected

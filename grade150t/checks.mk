# Release 2.4's own checks and sign-off targets.
G150T_CHECK_DIR := $(G150T_DIR)/checks
G150T_RUN = $(MAKE) --no-print-directory $(G150T_VARS)

.PHONY: g150t-gate-test-enable g150t-abstract g150t-own-fill-timing g150t-chains g150t-bist-faults \
  g150t-power-recovery g150t-clock-table g150t-own-checks

# Every clock gate of the final netlist, the mesh captures' own among them,
# takes its test enable from test_mode. The check must fail on the
# synthesized netlist, whose gates of synthesis have it tied low.
g150t-gate-test-enable: g150t-final
	$(PYTHON) scripts/check_gate_test_enable.py $(G150T_FLOW)/6_final.v --least 20
	@if $(PYTHON) scripts/check_gate_test_enable.py $(G150T_FLOW)/synth.v --least 20 > /dev/null; then \
	    echo "the test enable check passed the synthesized netlist"; exit 1; fi
	@echo "the test enable check fails on the synthesized netlist, as it must"

# The abstract is release 2.1's (and so release 2.2's) block for block but
# for the pins' antenna data; the comparison must fail on an abstract with
# one pin moved.
G150T_ABSTRACT_BAD := $(G150T_CHECK_DIR)/abstract_bad/$(TOP).lef
g150t-abstract: g150t-lef g150lp-lef
	$(PYTHON) scripts/compare_abstract_geometry.py $(G150LP_FLOW)/views/$(TOP).lef $(G150T_FLOW)/views/$(TOP).lef
	@mkdir -p $(dir $(G150T_ABSTRACT_BAD))
	$(PYTHON) scripts/move_lef_pin.py $(G150T_FLOW)/views/$(TOP).lef $(G150T_ABSTRACT_BAD) 'pix_valid[0]' west
	@if $(PYTHON) scripts/compare_abstract_geometry.py $(G150LP_FLOW)/views/$(TOP).lef $(G150T_ABSTRACT_BAD); then \
	    echo "the abstract comparison passed an abstract with a moved pin"; exit 1; fi
	@echo "the abstract comparison fails on an abstract with a moved pin, as it must"

# Timing with the GDS fill in place, at least +0.2 ns of setup slack in
# every mode and corner; the check must fail on a bar above the worst slack.
g150t-own-fill-timing: g150t-source
	$(G150T_RUN) fill-timing FILL_TIMING_SETUP_MIN=0.2
	@if $(G150T_RUN) fill-timing FILL_TIMING_SETUP_MIN=9 > /dev/null 2>&1; then \
	    echo "the fill timing check passed a bar of 9 ns"; exit 1; fi
	@echo "the fill timing check fails on a bar of 9 ns, as it must"

# shift through every chain, each of at most 850 flops by plan
G150T_CHAIN_LIMIT ?= 850
g150t-chains: g150t-source
	$(G150T_RUN) scan-shift
	@awk -v limit=$(G150T_CHAIN_LIMIT) '$$1 == "chain" && $$3 == "length" { chains++; if ($$4 + 0 > longest) longest = $$4 + 0 } \
	  END { printf "%d chains, longest %d flops, at most %d allowed\n", chains, longest, limit; exit !(chains > 0 && longest <= limit) }' \
	  $(G150T_CHECK_DIR)/scan/6_final.rpt

# BIST on the synthesized netlist with one read data bit of each SRAM stuck
# in turn: every faulty run must fail and name that SRAM's BIST_FAIL bit alone.
g150t-bist-faults: g150t-source
	@failed=0; for sram in $(G150LP_SRAMS); do \
	    log=$(G150T_CHECK_DIR)/bist/synth_fault$$sram.log; \
	    if $(G150T_RUN) $$log BIST_FAULT=$$sram CHECK_STAGE= > /dev/null 2>&1 \
	        && tail -1 $$log | grep -qx 'exit 0' && grep -qx 'BENCH PASS' $$log; then \
	        echo "SRAM $$sram: the faulty run passed"; failed=1; continue; fi; \
	    named=$$(grep -oE '^SRAM [0-9]+ failed' $$log | sort -u | tr '\n' ' '); \
	    if [ "$$named" = "SRAM $$sram failed " ]; then echo "SRAM $$sram: found"; \
	    else echo "SRAM $$sram: BIST named '$$named'"; failed=1; fi; \
	done; test $$failed -eq 0

# Review L2: each changed register group lowers its power per beam on
# workload_trim and the active workload, and release 2.3 draws no more than
# release 2.2 on the less steep mesh and the active workload.
g150t-power-recovery:
	$(MAKE) --no-print-directory -k measure-2.2 measure-2.3
	$(PYTHON) scripts/measure_table.py --dir $(G150T_MEASURE_DIR) --parts 2.2 2.3 --workloads $(G150T_WORKLOADS) \
	    | tee $(G150T_MEASURE_DIR)/measure_table.txt

# Release 2.4's own checks; the releases built from RTL before it must still
# build byte for byte. The power table against release 2.2
# (g150t-power-recovery) needs release 2.2's ECO database, which the build no
# longer makes, so it is not among them.
G150T_OWN_CHECKS := check-release-1.0 check-release-2.0 check-release-2.1 \
  g150t-bench g150t-power-mutants g150t-gate-test-enable g150t-abstract g150t-check_floorplan g150t-layout-checks \
  g150t-own-fill-timing g150t-chains g150t-four-state g150t-bist-netlist g150t-bist-faults g150t-equiv \
  g150t-check-idle-power g150t-path-classes g150t-rules-tests
g150t-own-checks:
	@failed=0; for check in $(G150T_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

# sign-off of release 2.4: its function checks, its layout and timing checks
# and its frozen check, each in its own folder, and the whole run
G150T_SIGNOFF_CONFIG ?= signoff/spot_engine_150t.toml
G150T_SIGNOFF_OUT ?= $(G150T_DIR)/signoff
.PHONY: g150t-signoff-function g150t-signoff-layout g150t-signoff-frozen build-2.4 judge-2.4 checks-2.4 signoff-2.4
g150t-signoff-function: g150t-source
	signoff run $(G150T_SIGNOFF_CONFIG) --only lock,design,bench --out $(G150T_DIR)/signoff_function

g150t-signoff-layout: g150t-views
	signoff run $(G150T_SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(G150T_DIR)/signoff_layout

g150t-signoff-frozen: g150t-final g150lp-final
	signoff run $(G150T_SIGNOFF_CONFIG) --only frozen --out $(G150T_DIR)/signoff_frozen

build-2.4:
	$(MAKE) --no-print-directory -j1 g150t-views

judge-2.4:
	signoff run $(G150T_SIGNOFF_CONFIG) --out $(G150T_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# own checks, manifest and timing-model table, each run whatever the others gave
checks-2.4:
	@status=0; \
	$(MAKE) --no-print-directory g150t-own-checks || status=1; \
	$(MAKE) --no-print-directory g150t-release-manifest || { echo "release 2.4 manifest failed"; status=1; }; \
	$(MAKE) --no-print-directory g150t-timing-model-table || { echo "release 2.4 timing-model table failed"; status=1; }; \
	exit $$status

signoff-2.4: build-1.0 build-2.0 build-2.1 build-2.4
	$(MAKE) --no-print-directory judge-2.4
	$(MAKE) --no-print-directory checks-2.4

# Review L1: slack of the power patch's gate enables and of the changed
# groups at placement (ideal clocks) and on the final layout's wires, func
# mode, slow corner; every class must keep +0.2 ns on the final layout.
G150T_CLASS_DIR := $(G150T_CHECK_DIR)/path_classes
g150t_class_bar = awk -F'\t' -v bar=$(1) '!/^\#/ { rows++; if ($$3 + 0 < bar) { print "FAIL  " $$1 " " $$3 " ns"; bad = 1 } } \
  END { exit bad || rows == 0 }' $(G150T_CLASS_DIR)/6_final.tsv
.PHONY: g150t-path-classes
g150t-path-classes: private THREADS = 2
g150t-path-classes: g150t-final
	@mkdir -p $(G150T_CLASS_DIR)
	@for stage in 3_4_place 6_final; do \
	    BUILD_DIR=$(G150T_FLOW) REPORT_DIR=$(G150T_CLASS_DIR) SDC_DIR=grade150t/constraints FLOW_EXTRA="grade150/flow grade150t/flow" \
	    STAGE=$$stage MODE=func CLASS_SLACK=$(G150T_CLASS_DIR)/$$stage.tsv \
	    $(LAYOUT) $(LAYOUT_LOG) $(G150T_CLASS_DIR)/$$stage.log grade150t/path_classes.tcl > /dev/null \
	        || { tail -5 $(G150T_CLASS_DIR)/$$stage.log; exit 1; }; \
	    cat $(G150T_CLASS_DIR)/$$stage.tsv; \
	done
	@$(call g150t_class_bar,0.2) && echo "every class keeps +0.2 ns on the final layout"
	@if $(call g150t_class_bar,9) > /dev/null; then echo "the class check passed a bar of 9 ns"; exit 1; fi
	@echo "the class check fails on a bar of 9 ns, as it must"

# the README's picture of release 2.4, from its final layout
doc/layout_150t.png: g150t-source
	rm -f $(G150T_FLOW)/reports/6_final.png
	$(G150T_RUN) $(G150T_FLOW)/reports/6_final.png
	convert $(G150T_FLOW)/reports/6_final.png -resize 640x -colors 256 $@

# Release 2.4 builds byte for byte: its views equal the manifest of the run
# that released it (grade150t/release_2_4_manifest.txt, written by
# scripts/release_manifest.py). Release 2.3's manifest (run r17) stays as the
# record of the layout before the RTL repair.
RELEASE_2_4_MANIFEST ?= grade150t/release_2_4_manifest.txt
.PHONY: check-release-2.4 g150t-rules-tests
check-release-2.4: g150t-release-manifest
	cmp $(RELEASE_2_4_MANIFEST) $(G150T_FLOW)/views/$(TOP)_manifest.txt && echo "release 2.4 views equal those of its release run"

# the rule tests of the buffer link, the resets and BIST status on the part's
# RTL, and the reset port gates' mutants
g150t-rules-tests:
	$(MAKE) --no-print-directory rules-tests RULES_PART=2.4
	$(MAKE) --no-print-directory rules-mutants RULES_PART=2.4

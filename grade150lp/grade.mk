# Release 2.1 (level spot_engine_150lp): the 150 MHz grade with clock gates
# from synthesis. Release 2.0's RTL, bench and layout constraints
# (grade150/constraints), a synthesis constraint file of its own
# (grade150lp/constraints), and its flow steps after the grade's
# (grade150/flow, grade150lp/flow), built under build/g150lp.
G150LP_DIR ?= build/g150lp
G150LP_FLOW := $(G150LP_DIR)/flow
# Registers that load in every core cycle of the peak workload (the power
# table's enable duty of 1.000 on release 2.1's first trial): a gate there
# only adds its own power. Dither terms, interpolated position and the beam
# cycle count.
G150LP_GATE_EXCEPT ?= gen_beam*.u_beam.u_dither.* gen_beam*.u_beam.u_mesh_interp.fraction* \
  gen_beam*.u_beam.u_mesh_interp.position* gen_beam*.u_beam.u_mesh_interp.accumulator* gen_beam*.u_beam.cycle*
G150LP_VARS = BUILD_DIR=$(G150LP_FLOW) RTL_DIR=$(G150_SOURCE)/rtl SYNTH_SDC=grade150lp/constraints/synth.sdc \
  SYNTH_SDC_READ_DIRS="constraints grade150/constraints" SDC_DIR=grade150/constraints \
  CLOCK_GATE_CELL=sg13g2_slgcp_1 CLOCK_GATE_MIN_BITS=8 CLOCK_GATE_EXCEPT="$(G150LP_GATE_EXCEPT)" \
  FLOW_EXTRA="grade150/flow grade150lp/flow" CHECK_DIR=$(G150LP_DIR)/checks \
  LAYOUT_CHECK_DIR=$(G150LP_DIR)/checks/layout POWER_DIR=$(G150LP_DIR)/checks/power EQUIV_DIR=$(G150LP_DIR)/equiv \
  SIM_DIR=$(G150LP_DIR)/sim_power ABSTRACT_BAD_DIR=$(G150LP_DIR)/checks/abstract_bad \
  SIM_PERIOD_NS=$(G150_PERIOD_NS) SIM_RTL_FILES="$(G150_RTL_FILES)" \
  SIM_TB_FILES="$(addprefix $(G150_SOURCE)/,$(SIM_TB_FILES))" UTILIZATION_OPTIONS=--outline-only \
  FLOORPLAN_OPTIONS=--utilization-reported CLOCK_CORNERS="slow typ fast" \
  ELECTRICAL_ECO=1 EQUIV_STAGES=$(G150LP_FLOW)/synth_hints EQUIV_SCAN_HOLD="scan_en: 0, test_mode: 0"

# any flow target of release 2.1: make g150lp-synth, g150lp-place, g150lp-views ...
g150lp-%: g150-source
	$(MAKE) --no-print-directory $(G150LP_VARS) $*

# sign-off's lock, design and bench of release 2.1, and its layout and
# timing checks of the routed layout, each with its own output folder
G150LP_SIGNOFF_CONFIG ?= signoff/spot_engine_150lp.toml
.PHONY: g150lp-signoff-function g150lp-signoff-layout
g150lp-signoff-function: g150-source
	signoff run $(G150LP_SIGNOFF_CONFIG) --only lock,design,bench --out $(G150LP_DIR)/signoff_function

g150lp-signoff-layout: g150lp-views
	signoff run $(G150LP_SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(G150LP_DIR)/signoff_layout

# Every clock gate of the final netlist takes its test enable from test_mode.
# The check must fail on the synthesized netlist, whose gates have it tied low.
.PHONY: g150lp-gate-test-enable
g150lp-gate-test-enable: g150lp-final
	$(PYTHON) scripts/check_gate_test_enable.py $(G150LP_FLOW)/6_final.v --least 20
	@if $(PYTHON) scripts/check_gate_test_enable.py $(G150LP_FLOW)/synth.v --least 20 > /dev/null; then \
	    echo "the test enable check passed the synthesized netlist"; exit 1; fi
	@echo "the test enable check fails on the synthesized netlist, as it must"

# The abstract is release 2.0's block for block but for the pins' antenna
# data; the comparison must fail on an abstract with one pin moved.
.PHONY: g150lp-abstract
g150lp-abstract: g150lp-lef g150-lef
	$(PYTHON) scripts/compare_abstract_geometry.py $(G150_FLOW)/views/$(TOP).lef $(G150LP_FLOW)/views/$(TOP).lef
	$(MAKE) --no-print-directory check-abstract-bad
	@if $(PYTHON) scripts/compare_abstract_geometry.py $(G150_FLOW)/views/$(TOP).lef $(ABSTRACT_BAD_DIR)/$(TOP).lef; then \
	    echo "the abstract comparison passed an abstract with a moved pin"; exit 1; fi
	@echo "the abstract comparison fails on an abstract with a moved pin, as it must"

# Macro clock arrivals against the read registers, as the grade's check;
# it must fail on a lead of 1 ns.
.PHONY: g150lp-macro-clocks
g150lp-macro-clocks: g150-source
	$(MAKE) --no-print-directory $(G150LP_VARS) macro-clocks-report
	@if $(MAKE) --no-print-directory $(G150LP_VARS) macro-clocks-report MACRO_CLOCK_MIN_LEAD=1.0 > /dev/null 2>&1; then \
	    echo "the macro clock check passed a lead of 1 ns"; exit 1; fi
	@echo "the macro clock check fails on a lead of 1 ns, as it must"

# Review P2: BIST on the gated netlists, with one read data bit of each SRAM
# stuck in turn on the synthesized one; every faulty run must fail and name
# that SRAM's BIST_FAIL bit alone.
G150LP_SRAMS := $(shell seq 0 23)
.PHONY: g150lp-bist-faults
g150lp-bist-faults: g150-source
	@failed=0; for sram in $(G150LP_SRAMS); do \
	    log=$(G150LP_DIR)/checks/bist/synth_fault$$sram.log; \
	    if $(MAKE) --no-print-directory $(G150LP_VARS) $$log BIST_FAULT=$$sram CHECK_STAGE= > /dev/null 2>&1 \
	        && tail -1 $$log | grep -qx 'exit 0' && grep -qx 'BENCH PASS' $$log; then \
	        echo "SRAM $$sram: the faulty run passed"; failed=1; continue; fi; \
	    named=$$(grep -oE '^SRAM [0-9]+ failed' $$log | sort -u | tr '\n' ' '); \
	    if [ "$$named" = "SRAM $$sram failed " ]; then echo "SRAM $$sram: found"; \
	    else echo "SRAM $$sram: BIST named '$$named'"; failed=1; fi; \
	done; test $$failed -eq 0

# power by class and register group from a sign-off run's power and activity
G150LP_POWER_RUN ?= $(G150LP_DIR)/signoff
.PHONY: g150lp-power-table g150-power-table g150lp-power-table-bad
g150lp-power-table:
	$(MAKE) --no-print-directory power-table POWER_TABLE_INSTANCES=$(G150LP_POWER_RUN)/power/instances.tsv \
	  POWER_TABLE_NETLIST=$(G150LP_FLOW)/6_final.v POWER_TABLE_ACTIVITY=$(G150LP_POWER_RUN)/activity/activity.tcl \
	  POWER_TABLE_OUT=$(G150LP_DIR)/checks/power_table.rpt

# the power table must refuse bad inputs made from release 2.1's run
g150lp-power-table-bad:
	$(MAKE) --no-print-directory power-table-bad POWER_TABLE_INSTANCES=$(G150LP_POWER_RUN)/power/instances.tsv \
	  POWER_TABLE_NETLIST=$(G150LP_FLOW)/6_final.v POWER_TABLE_ACTIVITY=$(G150LP_POWER_RUN)/activity/activity.tcl \
	  POWER_TABLE_BAD_DIR=$(G150LP_DIR)/checks/power_table_bad

G150_POWER_RUN ?= $(G150_DIR)/signoff
g150-power-table:
	$(MAKE) --no-print-directory power-table POWER_TABLE_INSTANCES=$(G150_POWER_RUN)/power/instances.tsv \
	  POWER_TABLE_NETLIST=$(G150_FLOW)/6_final.v POWER_TABLE_ACTIVITY=$(G150_POWER_RUN)/activity/activity.tcl \
	  POWER_TABLE_OUT=$(G150_DIR)/checks/power_table.rpt

# release 2.1's own checks; the releases before it must still build byte for byte
G150LP_OWN_CHECKS := check-release-1.0 check-release-2.0 g150lp-gate-test-enable \
  g150lp-abstract g150lp-check_floorplan g150lp-layout-checks g150lp-macro-clocks g150lp-fill-timing g150lp-scan-shift \
  g150lp-four-state g150lp-bist-netlist g150lp-bist-faults g150lp-equiv g150lp-check-idle-power g150lp-power-table-bad
.PHONY: g150lp-own-checks
g150lp-own-checks:
	@failed=0; for check in $(G150LP_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

# the README's pictures of release 2.1, from its final layout and global route
doc/layout_150lp.png doc/congestion_150lp.png &: g150-source
	$(MAKE) --no-print-directory $(G150LP_VARS) $(G150LP_FLOW)/reports/6_final.png $(G150LP_FLOW)/reports/5_1_global_route_congestion.png
	convert $(G150LP_FLOW)/reports/6_final.png -resize 640x -colors 256 doc/layout_150lp.png
	convert $(G150LP_FLOW)/reports/5_1_global_route_congestion.png -resize 640x -colors 256 doc/congestion_150lp.png

# Review C2: the steepest mesh is not the mesh of highest power. A copy of
# release 2.0's source whose peak case changes the nodes' sign from row r to
# row r + 1 (grade150lp/less_steep_mesh.patch), with the bench reading the
# copy's cases, gives the same workload run on less steep lines; sign-off's
# power and drop of releases 2.0 and 2.1 on it.
G150_STEEP_SOURCE := $(G150_DIR)/src_less_steep
$(G150_STEEP_SOURCE)/.done: $(G150_SOURCE)/.done grade150lp/less_steep_mesh.patch grade150/design.json eco/relocate_design.py
	rm -rf $(G150_STEEP_SOURCE)
	mkdir -p $(G150_STEEP_SOURCE)
	cp -r $(G150_SOURCE)/rtl $(G150_SOURCE)/tb $(G150_SOURCE)/model $(G150_SOURCE)/tests $(G150_STEEP_SOURCE)/
	patch -s -d $(G150_STEEP_SOURCE) -p1 < grade150lp/less_steep_mesh.patch
	cd $(G150_STEEP_SOURCE) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	sed -i 's|"tests/cases/"|"$(G150_STEEP_SOURCE)/tests/cases/"|' $(G150_STEEP_SOURCE)/tb/spot_engine_tb.sv
	test $$(grep -c '"$(G150_STEEP_SOURCE)/tests/cases/"' $(G150_STEEP_SOURCE)/tb/spot_engine_tb.sv) -eq 4
	cp grade150/design.json $(G150_STEEP_SOURCE)/design.json
	$(PYTHON) eco/relocate_design.py $(G150_STEEP_SOURCE)/design.json $(G150_STEEP_SOURCE) --data
	touch $@

.PHONY: less-steep-2.0 less-steep-2.1
less-steep-2.0: $(G150_STEEP_SOURCE)/.done
	signoff run $(G150_SIGNOFF_CONFIG) -D src=$(G150_STEEP_SOURCE) --only power,ir --out $(G150_DIR)/signoff_less_steep -j 4

less-steep-2.1: $(G150_STEEP_SOURCE)/.done
	signoff run $(G150LP_SIGNOFF_CONFIG) -D src=$(G150_STEEP_SOURCE) --only power,ir --out $(G150LP_DIR)/signoff_less_steep -j 4

# Release 2.1 still builds byte for byte: its views equal the manifest of
# run r15 (grade150lp/release_2_1_manifest.txt, written by scripts/release_manifest.py).
RELEASE_2_1_MANIFEST ?= grade150lp/release_2_1_manifest.txt
.PHONY: check-release-2.1
check-release-2.1: g150lp-release-manifest
	cmp $(RELEASE_2_1_MANIFEST) $(G150LP_FLOW)/views/$(TOP)_manifest.txt && echo "release 2.1 views equal those of run r15"

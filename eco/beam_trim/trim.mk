# Release 2.2 (level spot_engine_trim): the beam trim, a functional ECO on
# release 2.1's final routed database. Release 2.1's source copy with the
# patches of eco/beam_trim, built under build/trim.
TRIM_DIR ?= build/trim
TRIM_SOURCE := $(TRIM_DIR)/src
TRIM_RTL_PATCHES := $(sort $(wildcard eco/beam_trim/rtl*.patch))
TRIM_BENCH_PATCHES := $(sort $(wildcard eco/beam_trim/tb*.patch eco/beam_trim/model*.patch))
TRIM_RTL_FILES = $(patsubst rtl/%,$(TRIM_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: trim-source

# release 2.1's copy, the trim's patches on its RTL, bench and model, and the
# cases from the patched generator
$(TRIM_SOURCE)/.done: $(G150_SOURCE)/.done $(TRIM_RTL_PATCHES) $(TRIM_BENCH_PATCHES) eco/beam_trim/design.json eco/beam_trim/trim.mk eco/relocate_design.py
	rm -rf $(TRIM_SOURCE)
	mkdir -p $(TRIM_SOURCE)
	cp -r $(G150_SOURCE)/rtl $(G150_SOURCE)/tb $(G150_SOURCE)/model $(G150_SOURCE)/tests $(TRIM_SOURCE)/
	for patch in $(TRIM_RTL_PATCHES) $(TRIM_BENCH_PATCHES); do patch -s -d $(TRIM_SOURCE) -p1 < $$patch || exit 1; done
	if [ -n "$(TRIM_BENCH_PATCHES)" ]; then cd $(TRIM_SOURCE) && $(PYTHON) tests/gen_cases.py > gen_cases.log; fi
	cp eco/beam_trim/design.json $(TRIM_SOURCE)/design.json
	$(PYTHON) eco/relocate_design.py $(TRIM_SOURCE)/design.json $(TRIM_SOURCE) --data
	touch $@

trim-source: $(TRIM_SOURCE)/.done

# synthesis of the patched RTL with release 2.1's settings: the source of the
# ECO's cells and the reference for equivalence
TRIM_FLOW := $(TRIM_DIR)/flow
TRIM_SYNTH_DIR := $(TRIM_FLOW)
TRIM_VARS = $(G150LP_VARS) BUILD_DIR=$(TRIM_SYNTH_DIR) RTL_DIR=$(TRIM_SOURCE)/rtl SDC_DIR=eco/beam_trim/constraints \
  KEEP_MODULES="$(TRIM_KEEP_MODULES)" KEPT_NETLIST=$(TRIM_SYNTH_DIR)/synth_kept.v
TRIM_KEEP_MODULES := beam_trim_field beam_trim_read beam_trim_copy beam_trim_word beam_trim_load

.PHONY: trim-synth
trim-synth: trim-source
	$(MAKE) --no-print-directory $(TRIM_VARS) synth

# The patch: the kept modules' cells with each port tied to release 2.1's
# nets. The read's data takes over the D inputs of the read data registers,
# and the trimmed first word and accumulator start take over the loads of
# the column registers that lead to the bit window and the accumulator.
TRIM_REPLACE := 'beam_trim_read:data_in:data_out:u_reg_file.u_axi_lite_slave.s_axi_rdata[{bit}]$$_DFFE_PP0P_:0'
TRIM_REMAP := 'beam_trim_word:word:{parent}.column_new[{bit}]$$_DFFE_PP0P_:14:{beam}.u_bit_window.*' \
  'beam_trim_load:sum:{parent}.column_old[{bit}]$$_DFFE_PP0P_:4:{parent}.accumulator*'

$(TRIM_FLOW)/patch.tcl: $(TRIM_SYNTH_DIR)/synth.v $(G150LP_FLOW)/synth.v eco/beam_trim/plan_patch.py
	@mkdir -p $(@D)/reports
	$(PYTHON) eco/beam_trim/plan_patch.py $(TRIM_SYNTH_DIR)/synth_kept.v --old $(G150LP_FLOW)/synth.v --keep $(TRIM_KEEP_MODULES) \
	    --replace $(TRIM_REPLACE) --remap $(TRIM_REMAP) --tcl $@ > $(@D)/reports/plan.log || { cat $(@D)/reports/plan.log; exit 1; }

# The ECO's layout on release 2.1's final database, in release 2.1's flow
# settings and constraints. Its rules run in this make, not in a flow of
# their own, since the database's stages are the ECO's and not the flow's.
TRIM_LAYOUT_ENV = TRIM_OUT=$(TRIM_FLOW) TRIM_BASE=$(G150LP_FLOW) BUILD_DIR=$(TRIM_FLOW) REPORT_DIR=$(TRIM_FLOW)/reports \
  SDC_DIR=eco/beam_trim/constraints FLOW_EXTRA="grade150/flow grade150lp/flow"
TRIM_LAYOUT = $(TRIM_LAYOUT_ENV) $(LAYOUT) $(LAYOUT_LOG)

$(TRIM_FLOW)/keys/insert.key: $(TRIM_FLOW)/patch.tcl FORCE
	$(call write_key,$(TRIM_FLOW)/patch.tcl $(G150LP_FLOW)/keys/finish.key eco/beam_trim/insert.tcl $(STAGE_COMMON) $(wildcard eco/beam_trim/constraints/*.sdc) \
	    flow/settings/route.tcl flow/settings/cts.tcl flow/settings/scan.tcl flow/settings/floorplan.tcl,)

$(TRIM_FLOW)/7_2_route.odb: $(TRIM_FLOW)/keys/insert.key
	$(TRIM_LAYOUT) $(TRIM_FLOW)/reports/insert.log eco/beam_trim/insert.tcl

# timing and electrical repair of the new cells on the routed database, a
# session for each mode, then fill
TRIM_REPAIR_FROM := 7_2_route 7_3_func 7_4_shift
TRIM_REPAIR_TO := 7_3_func 7_4_shift 7_5_bist
define trim_repair
$(TRIM_FLOW)/keys/$(2).key: $(TRIM_FLOW)/keys/$(if $(filter 7_2_route,$(1)),insert,$(1)).key FORCE
	$$(call write_key,$$< eco/beam_trim/repair.tcl $$(STAGE_COMMON) grade150lp/flow/settings/route.tcl,$(2))
$(TRIM_FLOW)/$(2).odb: $(TRIM_FLOW)/keys/$(2).key | $(TRIM_FLOW)/$(1).odb
	REPAIR_MODE=$(word 3,$(subst _, ,$(2))) REPAIR_FROM=$(1) REPAIR_TO=$(2) \
	    $$(TRIM_LAYOUT) $(TRIM_FLOW)/reports/$(2).log eco/beam_trim/repair.tcl
endef
$(foreach i,1 2 3,$(eval $(call trim_repair,$(word $(i),$(TRIM_REPAIR_FROM)),$(word $(i),$(TRIM_REPAIR_TO)))))

$(TRIM_FLOW)/keys/finish.key: $(TRIM_FLOW)/keys/7_5_bist.key FORCE
	$(call write_key,$< eco/beam_trim/finish.tcl $(STAGE_COMMON) flow/fill_rules.py,)
$(TRIM_FLOW)/6_final.odb: $(TRIM_FLOW)/keys/finish.key | $(TRIM_FLOW)/7_5_bist.odb
	FINISH_FROM=7_5_bist $(TRIM_LAYOUT) $(TRIM_FLOW)/reports/finish.log eco/beam_trim/finish.tcl

.PHONY: trim-plan trim-route trim-final
trim-plan: trim-synth
	$(MAKE) --no-print-directory $(TRIM_FLOW)/patch.tcl

trim-route: trim-plan g150lp-final
	$(MAKE) --no-print-directory $(TRIM_FLOW)/7_2_route.odb

trim-final: trim-plan g150lp-final
	$(MAKE) --no-print-directory $(TRIM_FLOW)/6_final.odb

# Flow targets on the ECO's database (views, GDS, checks): the final
# database is the ECO's, never a stage of the flow's.
TRIM_RUN = $(MAKE) --no-print-directory $(TRIM_VARS) -o $(TRIM_FLOW)/6_final.odb CHECK_DIR=$(TRIM_DIR)/checks \
  LAYOUT_CHECK_DIR=$(TRIM_DIR)/checks/layout POWER_DIR=$(TRIM_DIR)/checks/power EQUIV_DIR=$(TRIM_DIR)/equiv \
  SIM_DIR=$(TRIM_DIR)/sim_power ABSTRACT_BAD_DIR=$(TRIM_DIR)/checks/abstract_bad \
  SIM_RTL_FILES="$(TRIM_RTL_FILES)" SIM_TB_FILES="$(addprefix $(TRIM_SOURCE)/,$(SIM_TB_FILES))"

# The flow's rules see the ECO's database as old (-o), so whatever was made
# from an earlier database is removed when the database changes.
$(TRIM_FLOW)/derived.stamp: $(TRIM_FLOW)/6_final.odb
	rm -rf $(TRIM_FLOW)/6_final.gds $(TRIM_FLOW)/6_final_filled.gds $(TRIM_FLOW)/views $(TRIM_FLOW)/model_timing \
	    $(TRIM_DIR)/checks $(TRIM_DIR)/equiv $(TRIM_DIR)/sim_power
	touch $@

.PHONY: trim-views
trim-views: trim-final
	$(MAKE) --no-print-directory $(TRIM_FLOW)/derived.stamp
	$(TRIM_RUN) views

# any flow target on the ECO's database: make trim-flow-fill, trim-flow-scan-shift ...
trim-flow-%: trim-final
	$(MAKE) --no-print-directory $(TRIM_FLOW)/derived.stamp
	$(TRIM_RUN) $*

# The patched model's self-test, and the copy's generator writing release
# 2.1's peak and mixed cases byte for byte, so that every run at trims 0 is
# judged against release 2.1's expected output.
.PHONY: trim-cases trim-bench trim-bench-2.1
trim-cases: trim-source
	$(PYTHON) $(TRIM_SOURCE)/model/spot_model.py --self-test
	@for name in peak mixed; do for part in mesh bitmap expected setup; do \
	    cmp $(G150_SOURCE)/tests/cases/$${name}_$$part.hex $(TRIM_SOURCE)/tests/cases/$${name}_$$part.hex || exit 1; \
	done; done
	@echo "the patched generator writes release 2.1's peak and mixed cases byte for byte"

# Every run of the patched bench, release 2.1's and the trim's, in both
# simulators at the grade's period. The bench reads the copy's cases, and
# trim_zero reads release 2.1's own mixed case.
TRIM_SIM_DIR ?= $(TRIM_DIR)/sim
TRIM_NEW_TESTS := trim_registers trim_lines trim_bound trim_reset_reg trim_reset_core trim_reset_start trim_mesh_queue trim_zero workload_trim
TRIM_BENCH_TESTS ?= $(ECO_BENCH_TESTS) $(TRIM_NEW_TESTS)
TRIM_SIM_DEFINES := SWEEP_COUNT_PRELOAD BENCH_CASES=\"$(TRIM_SOURCE)/tests/cases\" \
  BENCH_REFERENCE_CASES=\"$(G150_SOURCE)/tests/cases\"
TRIM_SIM = $(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_PERIOD_NS=$(G150_PERIOD_NS) \
  SIM_TB_FILES="$(addprefix $(TRIM_SOURCE)/,$(SIM_TB_FILES))" \
  SIM_TB_CHECKS="$(addprefix $(TRIM_SOURCE)/,$(SIM_TB_CHECKS))" \
  SIM_TESTS="$(TRIM_BENCH_TESTS)" SIM_DEFINES='$(TRIM_SIM_DEFINES)'

# workload_trim runs the peak workload at trims and then every other trim run,
# each from power-up, and ends each part with its own error count
TRIM_PARTS := peak_trim $(filter-out workload_trim,$(TRIM_NEW_TESTS))

# prints a part's error count in a log of workload_trim and "zero" if a read
# of 0x038 gave 0 within it, or "missing" if the part never ended
trim_part = awk -v part=$(2) '$$1 == "workload_trim:" && $$2 == part && $$3 == "begins" { inside = 1 } \
	  inside && /read of 0x038 gave 0x00000000/ { zero = 1 } \
	  $$1 == "workload_trim:" && $$2 == part && $$3 == "ends" { inside = 0; ended = 1; errors = $$5 } \
	  END { if (ended) print errors, zero ? "zero" : "none"; else print "missing" }' $(1)

trim-bench: trim-cases
	$(TRIM_SIM) SIM_DIR=$(TRIM_SIM_DIR) SIM_RTL_FILES="$(TRIM_RTL_FILES)"
	@for sim in verilator poppy; do for part in $(TRIM_PARTS); do \
	    result="$$($(call trim_part,$(TRIM_SIM_DIR)/$$sim/workload_trim.log,$$part))"; \
	    test "$$result" = "0 none" || { echo "$$sim workload_trim part $$part: $$result"; exit 1; }; \
	done; done
	@echo "workload_trim ran its parts $(TRIM_PARTS) without errors in both simulators"

# The same bench on release 2.1's RTL, where 0x038 reads 0: release 2.1's
# runs must pass, and every trim run must fail with a read of 0x038 among its
# failures. So must every part of workload_trim, each within its own part.
TRIM_SIM_21_DIR ?= $(TRIM_DIR)/sim/rtl_2_1
TRIM_NEW_LOGS = $(foreach sim,verilator poppy,$(foreach test,$(TRIM_NEW_TESTS),$(TRIM_SIM_21_DIR)/$(sim)/$(test).log))
TRIM_OLD_LOGS = $(foreach sim,verilator poppy,$(foreach test,$(ECO_BENCH_TESTS),$(TRIM_SIM_21_DIR)/$(sim)/$(test).log))

trim-bench-2.1: trim-cases
	-$(TRIM_SIM) SIM_DIR=$(TRIM_SIM_21_DIR) SIM_RTL_FILES="$(G150_RTL_FILES)"
	@failed="$$($(call sim_failed,$(TRIM_OLD_LOGS)))"; test -z "$$failed" || { echo "$$failed"; exit 1; }
	@for log in $(TRIM_NEW_LOGS); do \
	    test -f $$log || { echo "missing $$log"; exit 1; }; \
	    test -n "$$($(call sim_failed,$$log))" || { echo "$$log passed on release 2.1's RTL"; exit 1; }; \
	    grep -q 'read of 0x038 gave 0x00000000' $$log || { echo "$$log failed without reading 0x038 as 0"; exit 1; }; \
	done
	@for sim in verilator poppy; do for part in $(TRIM_PARTS); do \
	    result="$$($(call trim_part,$(TRIM_SIM_21_DIR)/$$sim/workload_trim.log,$$part))"; \
	    case "$$result" in [1-9]*" zero") ;; *) echo "$$sim workload_trim part $$part on release 2.1's RTL: $$result"; exit 1;; esac; \
	done; done
	@echo "on release 2.1's RTL every run of release 2.1 passes, and every trim run and every part of workload_trim fails"

# release 2.2's own checks, layout side and netlist side
-include eco/beam_trim/checks_layout.mk
-include eco/beam_trim/checks_netlist.mk

# sign-off of release 2.2: its function checks, its layout, timing and
# frozen checks of the routed ECO, and the whole run, each in its own folder
TRIM_SIGNOFF_CONFIG ?= signoff/spot_engine_trim.toml
TRIM_SIGNOFF_OUT ?= $(TRIM_DIR)/signoff
.PHONY: trim-signoff-function trim-signoff-layout trim-signoff-frozen trim-release-manifest trim-timing-model-table
trim-signoff-function: trim-source
	signoff run $(TRIM_SIGNOFF_CONFIG) --only lock,design,bench --out $(TRIM_DIR)/signoff_function

trim-signoff-layout: trim-views
	signoff run $(TRIM_SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(TRIM_DIR)/signoff_layout

trim-signoff-frozen: trim-final
	signoff run $(TRIM_SIGNOFF_CONFIG) --only frozen --out $(TRIM_DIR)/signoff_frozen

trim-release-manifest: trim-views
	$(TRIM_RUN) release-manifest

trim-timing-model-table: trim-views
	$(TRIM_RUN) timing-model-table

# release 2.2's own checks; the releases before it must still build byte for byte
TRIM_OWN_CHECKS = check-release-1.0 check-release-1.1 check-release-2.0 check-release-2.1 check-release-3.0 \
  trim-cases trim-bench trim-bench-2.1 $(TRIM_LAYOUT_CHECKS) $(TRIM_NETLIST_CHECKS)
.PHONY: trim-own-checks build-2.2 judge-2.2 checks-2.2 signoff-2.2
trim-own-checks:
	@failed=0; for check in $(TRIM_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

build-2.2:
	$(MAKE) --no-print-directory -j1 trim-views

judge-2.2:
	signoff run $(TRIM_SIGNOFF_CONFIG) --out $(TRIM_SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

checks-2.2:
	$(MAKE) --no-print-directory trim-own-checks
	$(MAKE) --no-print-directory trim-release-manifest trim-timing-model-table

signoff-2.2: build-1.1 build-2.0 build-3.0 build-2.1 build-2.2
	$(MAKE) --no-print-directory judge-2.2
	$(MAKE) --no-print-directory checks-2.2

# Release 2.2 still builds byte for byte: its views equal the manifest of
# run r16 (eco/beam_trim/release_2_2_manifest.txt, written by scripts/release_manifest.py).
RELEASE_2_2_MANIFEST ?= eco/beam_trim/release_2_2_manifest.txt
.PHONY: check-release-2.2
check-release-2.2: trim-release-manifest
	cmp $(RELEASE_2_2_MANIFEST) $(TRIM_FLOW)/views/$(TOP)_manifest.txt && echo "release 2.2 views equal those of run r16"

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 600
CHECK_SEED ?= 1
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v
BIST_FAULT ?=
POPPY ?= poppy
# a part's own copy of the netlist benches, and the defines they take
CHECK_TB_DIR ?= tb
CHECK_DEFINES ?=

CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_KIT_FILES := \
  $(CHECK_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(CHECK_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_KIT_LIBRARIES := -v $(CHECK_CELL_MODELS)/sg13g2_stdcell.v -v $(CHECK_CELL_MODELS)/sg13g2_udp.v
CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)

# the macro models need FUNCTIONAL, and netlists run without the cells' specify blocks
CHECK_POPPY_FLAGS := +define+FUNCTIONAL $(addprefix +define+,$(CHECK_DEFINES)) --timescale 1ns/1ps --threads $(CHECK_THREADS) --cache $(CHECK_DIR)/cache
CHECK_NETLIST_FLAGS := -nospecify

# The layout checks take the furthest stage of the flow that was written after
# the scan stitch, so that a database left over from an earlier placement is
# never used.
CHECK_STITCH_DB := $(BUILD_DIR)/3_2_stitch.odb
ifndef CHECK_STAGE
CHECK_STAGE := $(shell for db in $$(ls $(BUILD_DIR)/[3-9]_*.odb 2>/dev/null | sort -r); do \
  if [ $$db = $(CHECK_STITCH_DB) ] || [ $$db -nt $(CHECK_STITCH_DB) ]; then basename $$db .odb; break; fi; done)
endif

.PHONY: scan-shift four-state bist-netlist check-stage
.PRECIOUS: $(CHECK_DIR)/netlist/%.v $(CHECK_DIR)/scan/%.lengths

check-stage:
	@test -n "$(CHECK_STAGE)" || { echo "no scan-stitched database in $(BUILD_DIR): run the flow to the scan stitch"; exit 1; }
	@echo "layout netlist from $(BUILD_DIR)/$(CHECK_STAGE).odb"

$(CHECK_DIR)/%.exists: FORCE
	@test -f $* || { echo "missing $*"; exit 1; }

# netlist of a layout stage, written again when the database is newer
$(CHECK_DIR)/netlist/%.v: THREADS := $(CHECK_THREADS)
$(CHECK_DIR)/netlist/%.v: FORCE
	@test -f $(BUILD_DIR)/$*.odb || { echo "missing $(BUILD_DIR)/$*.odb"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(BUILD_DIR)/$*.odb -nt $@ ] || [ flow/write_netlist.tcl -nt $@ ]; then \
	  echo "writing $@ from $(BUILD_DIR)/$*.odb"; \
	  NETLIST_STAGE=$* NETLIST_OUT=$@.new $(LAYOUT) $(LAYOUT_LOG) $(@D)/$*.log flow/write_netlist.tcl > /dev/null \
	    && mv $@.new $@ || { tail -5 $(@D)/$*.log; exit 1; }; fi

# a run writes its log and the simulator's exit status (top, sources, options)
define check_sim
	@mkdir -p $(@D)
	@/usr/bin/time -f 'seconds %e' -o $(@:.log=.time) timeout $(CHECK_TIMEOUT) \
	  $(POPPY) sim $(CHECK_POPPY_FLAGS) $(2) $(CHECK_KIT_LIBRARIES) --top $(1) $(3) > $@ 2>&1; \
	  echo "exit $$?" >> $@
	@printf '%-40s %-12s %s\n' $@ "$$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1 | cut -c1-10)" "$$(tail -1 $(@:.log=.time))"
endef

# a run passes when it exits 0 and its last bench line is BENCH PASS, with no failure or error
check_failed = for log in $(1); do \
	  tail -1 $$log | grep -qx 'exit 0' \
	  && grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -qx 'BENCH PASS' \
	  && ! grep -qE '^BENCH FAIL|: error:|%Error|^Error|\$$error' $$log || echo "failed: $$log"; done

define check_verdict
	@test -z "$$($(call check_failed,$(1)))" || { $(call check_failed,$(1)); exit 1; }
endef

# scan shift
$(CHECK_DIR)/scan/%.lengths: $(CHECK_DIR)/netlist/%.v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $< --lef $(CHECK_LEFS) --lengths $@.new --report $(CHECK_DIR)/scan/$*.rpt \
	  && mv $@.new $@

$(CHECK_DIR)/scan/%.log: $(CHECK_DIR)/scan/%.lengths $(CHECK_DIR)/netlist/%.v $(CHECK_TB_DIR)/scan_shift_tb.sv FORCE
	$(call check_sim,scan_shift_tb,$(CHECK_NETLIST_FLAGS) $(CHECK_KIT_FILES) $(CHECK_DIR)/netlist/$*.v \
	  $(CHECK_TB_DIR)/scan_shift_tb.sv,+lengths=$<)

scan-shift: check-stage $(CHECK_DIR)/scan/$(CHECK_STAGE).log
	$(call check_verdict,$(CHECK_DIR)/scan/$(CHECK_STAGE).log)

# four-state power-up
FOUR_STATE_BENCH := $(CHECK_TB_DIR)/axi_lite_master.sv $(CHECK_TB_DIR)/four_state_tb.sv

$(CHECK_DIR)/four_state/rtl.log: $(CHECK_RTL_FILES) $(FOUR_STATE_BENCH) FORCE
	$(call check_sim,four_state_tb,$(CHECK_KIT_FILES) $(CHECK_RTL_FILES) $(FOUR_STATE_BENCH))

$(CHECK_DIR)/four_state/synth.log: $(CHECK_DIR)/$(CHECK_SYNTH_NETLIST).exists $(FOUR_STATE_BENCH) FORCE
	$(call check_sim,four_state_tb,$(CHECK_NETLIST_FLAGS) $(CHECK_KIT_FILES) $(CHECK_SYNTH_NETLIST) \
	  $(FOUR_STATE_BENCH))

FOUR_STATE_LOGS := $(CHECK_DIR)/four_state/rtl.log $(CHECK_DIR)/four_state/synth.log

four-state: $(FOUR_STATE_LOGS)
	$(call check_verdict,$(FOUR_STATE_LOGS))

# BIST from the register port; the flops start from a random state, as the
# four-state run covers the power-up from X
BIST_BENCH := $(CHECK_TB_DIR)/axi_lite_master.sv $(CHECK_TB_DIR)/bist_tb.sv
BIST_SUFFIX := $(if $(BIST_FAULT),_fault$(BIST_FAULT))
BIST_OPTIONS := -initreg random:$(CHECK_SEED) $(if $(BIST_FAULT),+fault=$(BIST_FAULT))

$(CHECK_DIR)/bist/synth$(BIST_SUFFIX).log: $(CHECK_DIR)/$(CHECK_SYNTH_NETLIST).exists $(BIST_BENCH) FORCE
	$(call check_sim,bist_tb,$(CHECK_NETLIST_FLAGS) $(CHECK_KIT_FILES) $(CHECK_SYNTH_NETLIST) $(BIST_BENCH), \
	  $(BIST_OPTIONS))

$(CHECK_DIR)/bist/%$(BIST_SUFFIX).log: $(CHECK_DIR)/netlist/%.v $(BIST_BENCH) FORCE
	$(call check_sim,bist_tb,$(CHECK_NETLIST_FLAGS) $(CHECK_KIT_FILES) $< $(BIST_BENCH),$(BIST_OPTIONS))

BIST_LOGS := $(CHECK_DIR)/bist/synth$(BIST_SUFFIX).log \
  $(if $(CHECK_STAGE),$(CHECK_DIR)/bist/$(CHECK_STAGE)$(BIST_SUFFIX).log)

bist-netlist: $(BIST_LOGS)
	@test -n "$(CHECK_STAGE)" || echo "note: no scan-stitched database, so only the synthesized netlist was run"
	$(call check_verdict,$(BIST_LOGS))

# the count_wrap run of the patched bench on a netlist, from ECO_BENCH_NETLIST
ECO_BENCH_NETLIST ?= $(BUILD_DIR)/6_final.v
ECO_BENCH_SOURCE ?= $(ECO_SOURCE)
ECO_BENCH_NETLIST_DIR ?= build/eco/sim_netlist
ECO_BENCH_NETLIST_LOG := $(ECO_BENCH_NETLIST_DIR)/$(basename $(notdir $(ECO_BENCH_NETLIST)))_count_wrap.log
ECO_BENCH_FILES = $(addprefix $(ECO_BENCH_SOURCE)/tb/,axi_lite_master.sv strip_driver.sv pixel_monitor.sv \
  spot_engine_tb.sv mesh_macro_check.sv)

.PHONY: eco-bench-netlist

$(ECO_BENCH_NETLIST_LOG): $(CHECK_DIR)/$(ECO_BENCH_NETLIST).exists eco-source FORCE
	$(call check_sim,spot_engine_tb,+define+NETLIST $(CHECK_NETLIST_FLAGS) $(CHECK_KIT_FILES) $(ECO_BENCH_NETLIST) \
	  $(ECO_BENCH_FILES),+test=count_wrap)

eco-bench-netlist: $(ECO_BENCH_NETLIST_LOG)
	$(call check_verdict,$(ECO_BENCH_NETLIST_LOG))

SIM_DIR ?= build/sim
SIM_TESTS ?= workload reset_core reset_core_quiet reset_strip reset_reg bist mesh_write strip_errors idle registers late_line
SIM_PERIOD_NS ?= 7.692
SIM_JOBS ?= 4
SIM_DEFINES ?=
VERILATOR ?= verilator
POPPY ?= poppy

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# the macro models need FUNCTIONAL, because their timed branch leaves the
# delayed copies of the pins undriven without SDF
SIM_KIT_FILES := \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_KIT_LIBRARIES := \
  -v $(CELL_MODELS)/sg13g2_stdcell.v \
  -v $(CELL_MODELS)/sg13g2_udp.v

SIM_RTL_FILES ?= rtl/spot_pkg.sv $(filter-out rtl/spot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_TB_FILES := tb/axi_lite_master.sv tb/strip_driver.sv tb/pixel_monitor.sv tb/spot_engine_tb.sv
SIM_TB_CHECKS := tb/mesh_macro_check.sv
SIM_TOP := spot_engine_tb

SIM_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-assign unique --x-initial unique +define+FUNCTIONAL $(addprefix +define+,$(SIM_DEFINES))
SIM_POPPY_FLAGS := +define+FUNCTIONAL $(addprefix +define+,$(SIM_DEFINES)) --timescale 1ns/1ps --threads 1 --cache $(SIM_DIR)/poppy/cache

SIM_SOURCES := $(SIM_KIT_FILES) $(SIM_RTL_FILES) $(SIM_TB_FILES) $(SIM_TB_CHECKS)

# the list is rewritten only when it changes, so that another file list rebuilds
SIM_LIST := $(SIM_DIR)/sources.txt
$(shell mkdir -p $(SIM_DIR) && echo '$(SIM_SOURCES)' | cmp -s - $(SIM_LIST) || echo '$(SIM_SOURCES)' > $(SIM_LIST))

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_SOURCES) $(SIM_LIST) tools/sim.mk
	mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator/obj \
	  -o ../$(SIM_TOP) $(SIM_SOURCES) $(SIM_KIT_LIBRARIES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (grep -A4 '%Error' $(SIM_DIR)/verilator/build.log | head -40; exit 1)

$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES) $(SIM_LIST) tools/sim.mk
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' $(SIM_SOURCES) $(SIM_KIT_LIBRARIES) > $@

sim-build: $(SIM_DIR)/verilator/$(SIM_TOP)

# each run writes its log, then the log's last line decides
$(SIM_DIR)/verilator/%.log: $(SIM_DIR)/verilator/$(SIM_TOP) FORCE
	/usr/bin/time -f 'seconds %e' -o $(SIM_DIR)/verilator/$*.time \
	  $(SIM_DIR)/verilator/$(SIM_TOP) +verilator+quiet +test=$* +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1 || true
	@printf '%-14s %-12s %s\n' $* "$$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1)" "$$(tail -1 $(SIM_DIR)/verilator/$*.time)"

$(SIM_DIR)/poppy/%.log: $(SIM_DIR)/poppy/files.f FORCE
	/usr/bin/time -f 'seconds %e' -o $(SIM_DIR)/poppy/$*.time \
	  $(POPPY) sim $(SIM_POPPY_FLAGS) -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1 || true
	@printf '%-14s %-12s %s\n' $* "$$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -1)" "$$(tail -1 $(SIM_DIR)/poppy/$*.time)"

# a run passes when its last bench line is BENCH PASS and nothing failed
sim_failed = for log in $(1); do \
	  grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -qx 'BENCH PASS' \
	  && ! grep -qE '^BENCH FAIL|%Error|^Error|\$$error' $$log || echo "failed: $$log"; done

sim-verilator: $(foreach test,$(SIM_TESTS),$(SIM_DIR)/verilator/$(test).log)
	@test -z "$$($(call sim_failed,$^))" || ($(call sim_failed,$^); exit 1)

sim-poppy: $(foreach test,$(SIM_TESTS),$(SIM_DIR)/poppy/$(test).log)
	@test -z "$$($(call sim_failed,$^))" || ($(call sim_failed,$^); exit 1)

sim-cases:
	python3 model/spot_model.py --self-test
	python3 tests/gen_cases.py

FORCE:

.PHONY: sim-build sim-verilator sim-poppy sim-cases FORCE

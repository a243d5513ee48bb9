# Rule tests of the buffer link, the resets and BIST status (tb/rules_tb.sv),
# run in both simulators on a current part's RTL at its period with
# `make rules-tests RULES_PART=1.2`, `2.4` or `3.1`, or on all three with
# `make rules-tests-all`. Each run ends with BENCH PASS or BENCH FAIL.
# `make rules-tests-unrepaired` runs the seven fault tests on release 1.1's RTL,
# from before the repair, and passes only if every one of them fails there.
#   sweep_period        a full-rate stream in round robin or whole lines starts sweeps exactly 2,048 cycles apart, and one with beam 0 a line ahead is taken
#   strip_reset         after a strip reset alone no sweep starts before every beam's line for it is sent again, and the sweeps print the new lines
#   strip_reset_edge    a strip reset 0.3 ns before a strip edge changes no port A input of a strip SRAM that the edge reaches
#   reg_reset_edge      a register reset 0.3 ns before the core edge that issues a waiting mesh write changes no mesh request or run input of the core
#   line_start          sweeps print LINE_START + B n + b with LINE_START as it was at the rise of RUN and at the release of the core reset
#   bist_status         STATUS reads BIST_BUSY from BIST_GO until it reads BIST_DONE and BIST_PASS, at every phase of back-to-back reads
#   core_entry          rst_core_n alone enters the core reset within 64 core cycles with MESH_DATA accesses taken around a sweep start, and prints FIGURE core_entry_cycles, the longest entry
#   reg_reset_response  BVALID and RVALID are low at every core edge while rst_reg_n is low, with a write or read response pending or a write and read answering at the fall, and the port works again after the release
#   strip_reset_beat    a strip reset just after the strip edge at which strip_ready rose for a one-beat line, with the beat held 1 to 3 edges into it, leaves STATUS at LINK_READY alone with STRIP_ERROR clear
#   strip_error_clear   a one-beat line taken after the BVALID of a write of 0x100 to STATUS leaves STRIP_ERROR set, with the clear swept across two such lines 4 to 7 strip cycles apart
RULES_PART ?= 2.4
RULES_TESTS ?= sweep_period strip_reset strip_reset_edge reg_reset_edge line_start bist_status core_entry reg_reset_response strip_reset_beat strip_error_clear
RULES_FAULT_TESTS := sweep_period strip_reset strip_reset_edge reg_reset_edge line_start bist_status strip_error_clear
RULES_DIR ?= build/rules
RULES_JOBS ?= 2

RULES_SOURCE_TARGET_1.1 := eco-source
RULES_SOURCE_TARGET_1.2 := g130-source
RULES_SOURCE_TARGET_2.4 := g150t-source
RULES_SOURCE_TARGET_3.1 := b4-source
RULES_SOURCE_1.1 = $(ECO_SOURCE)
RULES_SOURCE_1.2 = $(G130_SOURCE)
RULES_SOURCE_2.4 = $(G150T_SOURCE)
RULES_SOURCE_3.1 = $(B4_SOURCE)
RULES_RTL_1.1 = $(ECO_RTL_FILES)
RULES_RTL_1.2 = $(G130_RTL_FILES)
RULES_RTL_2.4 = $(G150T_RTL_FILES)
RULES_RTL_3.1 = $(B4_RTL_FILES)
RULES_PERIOD_1.1 := 7.692
RULES_PERIOD_1.2 := $(G130_PERIOD_NS)
RULES_PERIOD_2.4 := $(G150_PERIOD_NS)
RULES_PERIOD_3.1 := $(B4_PERIOD_NS)
RULES_DEFINES_1.1 :=
RULES_DEFINES_1.2 :=
RULES_DEFINES_2.4 :=
RULES_DEFINES_3.1 := BENCH_BEAMS=4 RULES_TOP=$(B4_TOP)

# the part's own copies of the master, stream source and pixel monitor, which follow its beam count
RULES_RTL_FILES ?= $(RULES_RTL_$(RULES_PART))
RULES_TB_FILES ?= $(addprefix $(RULES_SOURCE_$(RULES_PART))/tb/,axi_lite_master.sv strip_driver.sv pixel_monitor.sv) tb/rules_tb.sv
RULES_PERIOD_NS ?= $(RULES_PERIOD_$(RULES_PART))
RULES_DEFINES ?= $(RULES_DEFINES_$(RULES_PART))

.PHONY: rules-tests rules-tests-all rules-tests-unrepaired

rules-tests: $(RULES_SOURCE_TARGET_$(RULES_PART))
	@test -n "$(RULES_SOURCE_TARGET_$(RULES_PART))" || { echo "RULES_PART must be 1.1, 1.2, 2.4 or 3.1"; exit 1; }
	$(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_DIR=$(RULES_DIR)/$(RULES_PART) SIM_TOP=rules_tb \
	  SIM_PERIOD_NS=$(RULES_PERIOD_NS) SIM_RTL_FILES="$(RULES_RTL_FILES)" SIM_TB_FILES="$(RULES_TB_FILES)" \
	  SIM_TB_CHECKS= SIM_TESTS="$(RULES_TESTS)" SIM_DEFINES="$(RULES_DEFINES)" SIM_JOBS=$(RULES_JOBS)

rules-tests-all:
	@failed=""; for part in 1.2 2.4 3.1; do \
	    echo "release $$part"; \
	    $(MAKE) --no-print-directory rules-tests RULES_PART=$$part || failed="$$failed $$part"; \
	done; test -z "$$failed" || { echo "rule tests failed on release$$failed"; exit 1; }

rules-tests-unrepaired:
	-$(MAKE) --no-print-directory rules-tests RULES_PART=1.1 RULES_TESTS="$(RULES_FAULT_TESTS)" RULES_DIR=$(RULES_DIR)/unrepaired
	@bad=0; for sim in verilator poppy; do for test in $(RULES_FAULT_TESTS); do \
	    log=$(RULES_DIR)/unrepaired/1.1/$$sim/$$test.log; \
	    if grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -q '^BENCH FAIL'; then echo "$$sim $$test fails on release 1.1's RTL, as it must"; \
	    else echo "$$sim $$test did not fail on release 1.1's RTL"; bad=1; fi; \
	done; done; test $$bad -eq 0

# Mutants of the reset port gates (tb/rules_mutants.txt): the two reset port
# tests must catch each one in the simulator. The derivative's top has its
# own file name.
RULES_MUTANT_TESTS := reg_reset_response strip_reset_beat
RULES_MUTANT_TOP_3.1 := spot_engine_b4
RULES_MUTANT_DIR = $(RULES_DIR)/mutants/$(RULES_PART)

.PHONY: rules-mutants
rules-mutants: $(RULES_SOURCE_TARGET_$(RULES_PART))
	@test -n "$(RULES_SOURCE_TARGET_$(RULES_PART))" || { echo "RULES_PART must be 1.2, 2.4 or 3.1"; exit 1; }
	mkdir -p $(RULES_MUTANT_DIR)
	sed 's|^@ rtl/spot_engine.sv$$|@ rtl/$(or $(RULES_MUTANT_TOP_$(RULES_PART)),spot_engine).sv|' tb/rules_mutants.txt > $(RULES_MUTANT_DIR)/mutants.txt
	$(PYTHON) eco/beam_trim/trim_mutants.py $(RULES_MUTANT_DIR)/mutants.txt --source $(RULES_SOURCE_$(RULES_PART)) \
	    --out $(RULES_MUTANT_DIR)/runs --make "$(MAKE) SIM_TOP=rules_tb" --simulator poppy --tests "$(RULES_MUTANT_TESTS)" \
	    --rtl-files "$(patsubst $(RULES_SOURCE_$(RULES_PART))/%,%,$(RULES_RTL_FILES))" \
	    --tb-files "tb/axi_lite_master.sv tb/strip_driver.sv tb/pixel_monitor.sv $(CURDIR)/tb/rules_tb.sv" \
	    --period $(RULES_PERIOD_NS) --defines "$(RULES_DEFINES)" --least 6 --parallel 3

# These checks read the final database alone and never make a stage of the
# flow, since build/trim/flow holds the ECO's stages. The simulations run in
# TRIM_RUN, where the flow's check rules see the ECO's folders, on the netlist
# written from 6_final.odb and with the patched copy's benches.
TRIM_CHECK_DIR := $(TRIM_DIR)/checks
TRIM_CHECK_VARS = CHECK_STAGE=6_final CHECK_TB_DIR=$(TRIM_SOURCE)/tb
TRIM_NETLIST := $(TRIM_CHECK_DIR)/netlist/6_final.v

.PHONY: trim-scan-shift trim-scan-shift-bad trim-four-state trim-four-state-bad trim-bist-netlist
.PHONY: trim-bist-faults trim-bist-faults-bad trim-equiv trim-equiv-bad trim-idle-power trim-mutants

# scan shift through every chain, each chain at most TRIM_CHAIN_LIMIT flops
TRIM_CHAIN_LIMIT ?= 850
TRIM_SCAN_REPORT := $(TRIM_CHECK_DIR)/scan/6_final.rpt
trim_chain_limit = awk -v limit=$(1) '$$1 == "chain" && $$3 == "length" { chains++; if ($$4 + 0 > longest) longest = $$4 + 0 } \
  END { printf "%d chains, longest %d flops, at most %d allowed\n", chains, longest, limit; exit !(chains > 0 && longest <= limit) }' \
  $(TRIM_SCAN_REPORT)

trim-scan-shift: trim-source
	$(TRIM_RUN) $(TRIM_CHECK_VARS) scan-shift
	@grep -E '^chain +[0-9]+: length' $(TRIM_CHECK_DIR)/scan/6_final.log
	@$(call trim_chain_limit,$(TRIM_CHAIN_LIMIT))

# The shift must fail when the bench is told that chain 0 is one flop longer
# than the netlist's, and the length check must fail at a limit of 400.
TRIM_SCAN_BAD := $(TRIM_CHECK_DIR)/scan_bad
$(TRIM_SCAN_BAD)/6_final.log: $(TRIM_CHECK_DIR)/scan/6_final.lengths $(TRIM_NETLIST) FORCE
	@mkdir -p $(@D)
	@first=$$(head -1 $<); { printf '%x\n' $$((0x$$first + 1)); tail -n +2 $<; } > $(@D)/6_final.lengths
	$(call check_sim,scan_shift_tb,$(CHECK_NETLIST_FLAGS) $(CHECK_KIT_FILES) $(TRIM_NETLIST) \
	  $(CHECK_TB_DIR)/scan_shift_tb.sv,+lengths=$(@D)/6_final.lengths)

trim-scan-shift-bad: trim-source
	$(TRIM_RUN) $(TRIM_CHECK_VARS) $(TRIM_SCAN_BAD)/6_final.log
	@test -n "$$($(call check_failed,$(TRIM_SCAN_BAD)/6_final.log))" \
	    || { echo "the scan shift passed with chain 0 one flop too long"; exit 1; }
	@grep -q '^BENCH FAIL chain 0:' $(TRIM_SCAN_BAD)/6_final.log && grep -qx 'BENCH FAIL 1 chains' $(TRIM_SCAN_BAD)/6_final.log \
	    || { echo "the scan shift failed, but not on chain 0 alone"; exit 1; }
	@if $(call trim_chain_limit,400) > /dev/null; then echo "the length check passed a limit of 400"; exit 1; fi
	@echo "the scan shift fails with chain 0 one flop too long, and the length check at a limit of 400, as they must"

# four-state power-up of the patched RTL and of the final netlist
TRIM_FOUR_STATE_LOGS := $(TRIM_CHECK_DIR)/four_state/rtl.log $(TRIM_CHECK_DIR)/four_state/6_final.log
$(TRIM_CHECK_DIR)/four_state/6_final.log: $(TRIM_NETLIST) $(FOUR_STATE_BENCH) FORCE
	$(call check_sim,four_state_tb,$(CHECK_NETLIST_FLAGS) $(CHECK_KIT_FILES) $< $(FOUR_STATE_BENCH))

.PHONY: trim-four-state-logs
trim-four-state-logs: $(TRIM_FOUR_STATE_LOGS)
	$(call check_verdict,$^)

trim-four-state: trim-source
	$(TRIM_RUN) $(TRIM_CHECK_VARS) trim-four-state-logs
	@grep -H 'last unknown' $(TRIM_FOUR_STATE_LOGS)

# The power-up must fail on a copy of the patched RTL whose write response
# resets to X.
TRIM_FOUR_STATE_BAD := $(TRIM_CHECK_DIR)/four_state_bad
$(TRIM_FOUR_STATE_BAD)/rtl.log: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(TRIM_SOURCE)/rtl $(@D)/rtl
	sed -i "/if (!rst_n) begin/{n;s/s_axi_bvalid <= 1'b0;/s_axi_bvalid <= 1'bx;/;}" $(@D)/rtl/axi_lite_slave.sv
	test "$$(grep -c "s_axi_bvalid <= 1'bx;" $(@D)/rtl/axi_lite_slave.sv)" = 1
	$(call check_sim,four_state_tb,$(CHECK_KIT_FILES) $(patsubst $(TRIM_SOURCE)/%,$(@D)/%,$(TRIM_RTL_FILES)) $(FOUR_STATE_BENCH))

trim-four-state-bad: trim-source
	$(TRIM_RUN) $(TRIM_CHECK_VARS) $(TRIM_FOUR_STATE_BAD)/rtl.log
	@test -n "$$($(call check_failed,$(TRIM_FOUR_STATE_BAD)/rtl.log))" \
	    || { echo "the power-up passed with s_axi_bvalid reset to X"; exit 1; }
	@grep -q '^BENCH FAIL s_axi_bvalid is x' $(TRIM_FOUR_STATE_BAD)/rtl.log \
	    || { echo "the power-up failed, but not on s_axi_bvalid"; exit 1; }
	@echo "the power-up fails with s_axi_bvalid reset to X, as it must"

# BIST from the register port on the final netlist, within the bench's 50,000 cycles
TRIM_BIST_LOG := $(TRIM_CHECK_DIR)/bist/6_final.log
TRIM_BIST_LIMIT := 50000

trim-bist-netlist: trim-source
	$(TRIM_RUN) $(TRIM_CHECK_VARS) $(TRIM_BIST_LOG)
	$(call check_verdict,$(TRIM_BIST_LOG))
	@awk -v limit=$(TRIM_BIST_LIMIT) '/^STATUS .*BIST_CYCLES/ { cycles = $$0; sub(/.*BIST_CYCLES /, "", cycles); sub(/,.*/, "", cycles) } \
	    END { if (cycles == "" || cycles + 0 >= limit) { print "no BIST_CYCLES under " limit; exit 1 } \
	    printf "BIST passed in %d core cycles, under %d\n", cycles, limit }' $(TRIM_BIST_LOG)

# One read data bit of each SRAM stuck in turn, on the final netlist: every
# faulty run must fail and name that SRAM's BIST_FAIL bit alone. The check
# must fail when asked for SRAM 24, which the block does not have.
trim_bist_faults = failed=0; found=0; for sram in $(1); do \
	    log=$(TRIM_CHECK_DIR)/bist/6_final_fault$$sram.log; rm -f $$log; \
	    if ! $(TRIM_RUN) $(TRIM_CHECK_VARS) $$log BIST_FAULT=$$sram > /dev/null 2>&1 || [ ! -f $$log ]; then \
	        echo "SRAM $$sram: no run"; failed=1; continue; fi; \
	    if tail -1 $$log | grep -qx 'exit 0' && grep -qx 'BENCH PASS' $$log; then \
	        echo "SRAM $$sram: the faulty run passed"; failed=1; continue; fi; \
	    named=$$(grep -oE '^SRAM [0-9]+ failed' $$log | sort -u | tr '\n' ' '); \
	    if [ "$$named" = "SRAM $$sram failed " ]; then echo "SRAM $$sram: found, $$(tail -1 $${log%.log}.time)"; found=$$((found + 1)); \
	    else echo "SRAM $$sram: BIST named '$$named'"; failed=1; fi; \
	done; echo "$$found of $(words $(1)) faults found by their own SRAM's BIST_FAIL bit"; test $$failed -eq 0

trim-bist-faults: trim-source
	@$(call trim_bist_faults,$(G150LP_SRAMS))

trim-bist-faults-bad: trim-source
	@if $(call trim_bist_faults,24); then echo "the fault check passed a fault in SRAM 24"; exit 1; fi
	@echo "the fault check fails when asked for SRAM 24, as it must"

# The final netlist equals the patched RTL with scan_en and test_mode at 0, on
# the hints of the patched RTL's synthesis. Its failure against release 2.1's
# RTL, which reads 0 at BEAM_TRIM, must be a difference.
TRIM_EQUIV = $(TRIM_RUN) equiv EQUIV_DEPS= EQUIV_LAYOUT_NETLIST=$(TRIM_FLOW)/6_final.v EQUIV_STAGES=$(TRIM_FLOW)/synth_hints

trim-equiv: trim-source
	@for file in $(TRIM_FLOW)/6_final.v $(TRIM_FLOW)/synth_hints; do test -e $$file || { echo "missing $$file"; exit 1; }; done
	$(TRIM_EQUIV) EQUIV_RTL_FILES="$(TRIM_RTL_FILES)"

trim-equiv-bad: trim-source
	@for file in $(TRIM_FLOW)/6_final.v $(G150LP_FLOW)/synth_hints; do test -e $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(TRIM_DIR)/equiv/bad
	@if $(TRIM_EQUIV) EQUIV_RTL_FILES="$(G150_RTL_FILES)" EQUIV_STAGES=$(G150LP_FLOW)/synth_hints EQUIV_DIR=$(TRIM_DIR)/equiv/bad \
	    > $(TRIM_DIR)/equiv/bad/equiv.log 2>&1; then echo "the final netlist passed as equal to release 2.1's RTL"; exit 1; fi
	@grep -qx 'equivalence failed, exit 1' $(TRIM_DIR)/equiv/bad/equiv.log \
	    || { tail -5 $(TRIM_DIR)/equiv/bad/equiv.log; echo "the run against release 2.1's RTL failed without a difference"; exit 1; }
	@grep -E '^seconds |^equivalence failed' $(TRIM_DIR)/equiv/bad/equiv.log
	@echo "the final netlist differs from release 2.1's RTL, as it must"

# Idle standard-cell power of the final database, on the patched RTL's
# workload and idle runs. The check must fail with the two reports swapped.
TRIM_POWER_DIR := $(TRIM_CHECK_DIR)/power

trim-idle-power: trim-source
	$(TRIM_RUN) check-idle-power SIM_DEFINES='BENCH_CASES=\"$(TRIM_SOURCE)/tests/cases\"'
	@if $(PYTHON) scripts/check_idle_power.py --workload $(TRIM_POWER_DIR)/idle.rpt --idle $(TRIM_POWER_DIR)/workload.rpt > /dev/null; then \
	    echo "the idle power check passed with the reports swapped"; exit 1; fi
	@echo "the idle power check fails with the reports swapped, as it must"

# Mutants of the trim's logic in copies of the patched RTL, each against
# every trim run of the patched bench in one simulator. The script copies the
# source once, so that a new trim-source does not change it midway. Mutants
# run one at a time, because the simulator's first build of each takes
# several cores.
TRIM_MUTANTS_DIR ?= $(TRIM_CHECK_DIR)/mutants
TRIM_MUTANT_SIMULATOR ?= poppy
TRIM_MUTANTS_AT_ONCE ?= 1

# The locked trim_bound plans its sweeps for the 2,048-cycle period of the
# repaired parts; on release 2.2's RTL, whose sweeps start 2,126 cycles
# apart, it fails without a mutant, so the trim's mutants leave it out.
TRIM_MUTANT_TESTS := $(filter-out trim_bound,$(TRIM_NEW_TESTS))
trim-mutants: trim-source
	$(PYTHON) eco/beam_trim/trim_mutants.py eco/beam_trim/trim_mutants.txt --source $(TRIM_SOURCE) --out $(TRIM_MUTANTS_DIR) \
	    --make "$(MAKE)" --simulator $(TRIM_MUTANT_SIMULATOR) --tests "$(TRIM_MUTANT_TESTS)" --rtl-files "$(RTL_FILES)" \
	    --tb-files "$(SIM_TB_FILES)" --tb-checks "$(SIM_TB_CHECKS)" --period $(G150_PERIOD_NS) \
	    --defines '$(subst $(TRIM_SOURCE)/,$(TRIM_MUTANTS_DIR)/source/,$(TRIM_SIM_DEFINES))' --parallel $(TRIM_MUTANTS_AT_ONCE)

TRIM_NETLIST_CHECKS := trim-scan-shift trim-scan-shift-bad trim-four-state trim-four-state-bad trim-bist-netlist \
  trim-bist-faults trim-bist-faults-bad trim-equiv trim-equiv-bad trim-idle-power trim-mutants

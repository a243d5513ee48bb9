POWER_DIR ?= build/checks/power
POWER_STAGE ?= 6_final
POWER_THREADS ?= 4

.PHONY: check-idle-power
.PRECIOUS: $(POWER_DIR)/%.log $(POWER_DIR)/%.vcd

# RTL activity of a bench run, arrays included, in the simulator's own dump
$(POWER_DIR)/%.log: $(SIM_DIR)/poppy/files.f FORCE
	@mkdir -p $(@D)
	$(POPPY) sim $(SIM_POPPY_FLAGS) +vcd_arrays -vcd $(POWER_DIR)/$*_rtl.vcd -f $< --top $(SIM_TOP) \
	    +test=$* +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1 || { tail -5 $@; exit 1; }

# the run's window alone, under the netlist's flat names
$(POWER_DIR)/%.vcd: $(POWER_DIR)/%.log scripts/flatten_vcd.py
	$(PYTHON) scripts/flatten_vcd.py --scope $(SIM_TOP).dut --log $< --run $* $(POWER_DIR)/$*_rtl.vcd $@

$(POWER_DIR)/%.rpt: THREADS := $(POWER_THREADS)
$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.vcd FORCE
	STAGE=$(POWER_STAGE) POWER_VCD=$< POWER_REPORT=$@.new \
	    $(LAYOUT) $(LAYOUT_LOG) $(POWER_DIR)/$*_power.log flow/power_report.tcl > /dev/null \
	    && mv $@.new $@ || { tail -5 $(POWER_DIR)/$*_power.log; exit 1; }

check-idle-power: $(POWER_DIR)/workload.rpt $(POWER_DIR)/idle.rpt
	@$(PYTHON) scripts/check_idle_power.py --workload $(word 1,$^) --idle $(word 2,$^) > $(POWER_DIR)/idle_power.rpt; \
	    status=$$?; cat $(POWER_DIR)/idle_power.rpt; exit $$status

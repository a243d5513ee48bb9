LAYOUT_CHECK_DIR ?= build/checks
LAYOUT_CHECK_THREADS ?= 4
LAYOUT_CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)

# Utilization is judged at RTL freeze, on the scan-swapped netlist with its
# spares before timing repair. The other checks read the finished layout.
UTILIZATION_STAGE ?= 3_3_spares
FINAL_STAGE ?= 6_final
DECAP_STAGE ?= $(FINAL_STAGE)
SPARES_STAGE ?= $(FINAL_STAGE)
CLOCK_STAGE ?= $(FINAL_STAGE)

.PHONY: check-utilization check-decap check-spares check-clocks layout-checks

# a check writes its report, prints it and fails as the script does
define run_check
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

UTILIZATION_OPTIONS ?=
check-utilization:
	$(call run_check,$(PYTHON) scripts/check_utilization.py $(UTILIZATION_OPTIONS) $(B)/$(UTILIZATION_STAGE).def $(LAYOUT_CHECK_LEFS),\
	    $(LAYOUT_CHECK_DIR)/utilization.rpt)

check-decap:
	$(call run_check,$(PYTHON) scripts/check_decap.py $(B)/$(DECAP_STAGE).def $(LAYOUT_CHECK_LEFS),\
	    $(LAYOUT_CHECK_DIR)/decap.rpt)

check-spares:
	$(call run_check,$(PYTHON) scripts/check_spares.py $(B)/$(SPARES_STAGE).def $(LAYOUT_CHECK_LEFS),\
	    $(LAYOUT_CHECK_DIR)/spares.rpt)

# clock pin arrivals of one corner, with propagated clocks
$(LAYOUT_CHECK_DIR)/clocks_%.tsv: THREADS := $(LAYOUT_CHECK_THREADS)
$(LAYOUT_CHECK_DIR)/clocks_%.tsv: FORCE
	@mkdir -p $(@D)
	STAGE=$(CLOCK_STAGE) CORNER=$* CLOCK_ARRIVALS=$@.new \
	    $(LAYOUT) $(LAYOUT_LOG) $(LAYOUT_CHECK_DIR)/clocks_$*.log flow/clock_report.tcl > /dev/null \
	    && mv $@.new $@ || { tail -5 $(LAYOUT_CHECK_DIR)/clocks_$*.log; exit 1; }

CLOCK_CORNERS ?= slow fast
check-clocks: $(foreach c,$(CLOCK_CORNERS),$(LAYOUT_CHECK_DIR)/clocks_$(c).tsv)
	$(call run_check,$(PYTHON) scripts/check_clocks.py $(foreach c,$(CLOCK_CORNERS),--$(c) $(LAYOUT_CHECK_DIR)/clocks_$(c).tsv) \
	    $(B)/$(CLOCK_STAGE).def $(LAYOUT_CHECK_LEFS),$(LAYOUT_CHECK_DIR)/clocks.rpt)

layout-checks: check-utilization check-decap check-spares check-clocks

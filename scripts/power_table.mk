PYTHON ?= python3

# one sign-off run's power, netlist and activity; make judge-2.0 writes this run
POWER_TABLE_SIGNOFF ?= $(or $(G150_SIGNOFF_OUT),build/g150/signoff)
POWER_TABLE_INSTANCES ?= $(POWER_TABLE_SIGNOFF)/power/instances.tsv
POWER_TABLE_NETLIST ?= $(POWER_TABLE_SIGNOFF)/layout/final.v
POWER_TABLE_ACTIVITY ?= $(POWER_TABLE_SIGNOFF)/activity/activity.tcl
POWER_TABLE_PERIOD_NS ?= 6.666
POWER_TABLE_OUT ?= build/checks/power_table/power_table.txt
POWER_TABLE_TSV ?= $(basename $(POWER_TABLE_OUT)).tsv
POWER_TABLE_BAD_DIR ?= build/checks/power_table_bad

.PHONY: power-table power-table-bad

power-table:
	@mkdir -p $(dir $(POWER_TABLE_OUT)) $(dir $(POWER_TABLE_TSV))
	$(PYTHON) scripts/power_table.py --instances $(POWER_TABLE_INSTANCES) --netlist $(POWER_TABLE_NETLIST) \
	    $(if $(POWER_TABLE_ACTIVITY),--activity $(POWER_TABLE_ACTIVITY)) --clock-period-ns $(POWER_TABLE_PERIOD_NS) \
	    --out $(POWER_TABLE_OUT) --tsv $(POWER_TABLE_TSV)
	@cat $(POWER_TABLE_OUT)

# a bad input passes only if the script stops on it and names the fault; the reason is
# matched because a wrong pairing of the default inputs would stop the script as well
define power_table_refused
	@if $(PYTHON) scripts/power_table.py $(2) > $(POWER_TABLE_BAD_DIR)/$(1).txt 2> $(POWER_TABLE_BAD_DIR)/$(1).log; then \
	    echo "power-table-bad: $(1) was accepted"; exit 1; fi
	@grep -q -e '$(strip $(3))' $(POWER_TABLE_BAD_DIR)/$(1).log || \
	    { echo "power-table-bad: $(1) was refused for another reason:"; cat $(POWER_TABLE_BAD_DIR)/$(1).log; exit 1; }
	@echo "power-table-bad: $(1) refused: $$(cat $(POWER_TABLE_BAD_DIR)/$(1).log)"
endef

# the bad inputs are spoilt copies of a good set, which must be there and be
# accepted first; without it no refusal below would show anything
power-table-bad:
	@$(foreach input,INSTANCES NETLIST ACTIVITY,test -s '$(POWER_TABLE_$(input))' || \
	    { echo "power-table-bad: no good input: POWER_TABLE_$(input) = '$(POWER_TABLE_$(input))' is no file with" \
	        "data; set POWER_TABLE_INSTANCES, POWER_TABLE_NETLIST and POWER_TABLE_ACTIVITY to one sign-off run"; exit 1; };)
	@rm -rf $(POWER_TABLE_BAD_DIR) && mkdir -p $(POWER_TABLE_BAD_DIR)
	@$(PYTHON) scripts/power_table.py --instances $(POWER_TABLE_INSTANCES) --netlist $(POWER_TABLE_NETLIST) \
	    --activity $(POWER_TABLE_ACTIVITY) --clock-period-ns $(POWER_TABLE_PERIOD_NS) \
	    > $(POWER_TABLE_BAD_DIR)/good.txt 2> $(POWER_TABLE_BAD_DIR)/good.log || \
	    { echo "power-table-bad: the good inputs were refused:"; cat $(POWER_TABLE_BAD_DIR)/good.log; exit 1; }
	@echo "power-table-bad: the good inputs were accepted"
	awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$6 = "watts" } { print }' \
	    $(POWER_TABLE_INSTANCES) > $(POWER_TABLE_BAD_DIR)/text_power.tsv
	awk 'BEGIN { FS = OFS = "\t" } NR == 3 { print $$1, $$2, $$3, $$4, $$5; next } { print }' \
	    $(POWER_TABLE_INSTANCES) > $(POWER_TABLE_BAD_DIR)/dropped_column.tsv
	sed '1s/total_w/total_mw/' $(POWER_TABLE_INSTANCES) > $(POWER_TABLE_BAD_DIR)/header.tsv
	sed '5s/ {.*}$$/ {fast 0.5}/' $(POWER_TABLE_ACTIVITY) > $(POWER_TABLE_BAD_DIR)/activity.tcl
	grep -v -e '\.Y)" {' -e '\.GATE)" {' $(POWER_TABLE_ACTIVITY) > $(POWER_TABLE_BAD_DIR)/no_outputs.tcl
	$(call power_table_refused,text_power,\
	    --instances $(POWER_TABLE_BAD_DIR)/text_power.tsv --netlist $(POWER_TABLE_NETLIST),\
	    line 2: a power of .* is not a number)
	$(call power_table_refused,dropped_column,\
	    --instances $(POWER_TABLE_BAD_DIR)/dropped_column.tsv --netlist $(POWER_TABLE_NETLIST),\
	    line 3: 5 columns)
	$(call power_table_refused,header,\
	    --instances $(POWER_TABLE_BAD_DIR)/header.tsv --netlist $(POWER_TABLE_NETLIST),\
	    the header is not)
	$(call power_table_refused,activity,\
	    --instances $(POWER_TABLE_INSTANCES) --netlist $(POWER_TABLE_NETLIST) \
	    --activity $(POWER_TABLE_BAD_DIR)/activity.tcl,line 5: cannot parse)
	$(call power_table_refused,no_outputs,\
	    --instances $(POWER_TABLE_INSTANCES) --netlist $(POWER_TABLE_NETLIST) \
	    --activity $(POWER_TABLE_BAD_DIR)/no_outputs.tcl,the activity has no entry for)
	$(call power_table_refused,missing_netlist,\
	    --instances $(POWER_TABLE_INSTANCES) --netlist $(POWER_TABLE_BAD_DIR)/missing.v,cannot read)
	@echo "power-table-bad: every bad input was refused"

# Power of releases 2.2 and 2.3 on four workloads: workload (trims 0),
# workload_trim (the judged one), the less steep mesh and the active
# workload, each in its own sign-off power run with its static drop, and the
# power by class and by register group of each.
G150T_MEASURE_DIR ?= $(G150T_DIR)/measure
G150T_WORKLOADS := workload workload_trim less_steep active

# release 2.2's configuration with another run's window; it is written from
# the committed one, so release 2.2's own stays as released
$(G150T_MEASURE_DIR)/trim_%.toml: signoff/spot_engine_trim.toml
	@mkdir -p $(@D)
	sed 's|^workload = "test=workload_trim"$$|workload = "test=$*"|' $< > $@
	grep -q '^workload = "test=$*"$$' $@

# The less steep mesh changes the nodes' sign from row r to row r + 1
# (grade150lp/less_steep_mesh.patch) in a copy of each release's source.
define less_steep_source
$(1)/.done: $(2)/.done grade150lp/less_steep_mesh.patch eco/relocate_design.py
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(2)/rtl $(2)/tb $(2)/model $(2)/tests $(1)/
	patch -s -d $(1) -p1 < grade150lp/less_steep_mesh.patch
	cd $(1) && $$(PYTHON) tests/gen_cases.py > gen_cases.log
	sed 's|BENCH_CASES=\\"$(2)/tests/cases\\"|BENCH_CASES=\\"$(1)/tests/cases\\"|' $(2)/design.json > $(1)/design.json
	sed -i 's|"$(2)/|"$(1)/|' $(1)/design.json
	grep -q 'BENCH_CASES=\\"$(1)/tests/cases\\"' $(1)/design.json
	! grep -q '"$(2)/' $(1)/design.json
	touch $$@
endef
$(eval $(call less_steep_source,$(G150T_MEASURE_DIR)/src_2_2_less_steep,$(TRIM_SOURCE)))
$(eval $(call less_steep_source,$(G150T_MEASURE_DIR)/src_2_3_less_steep,$(G150T_SOURCE)))

# Release 2.3's source holds the active run, and sign-off takes only runs
# that its design file lists, so a design file of its own runs
# workload_active in place of registers (twelve runs at most).
$(G150T_MEASURE_DIR)/src_2_3_active/design.json: $(G150T_SOURCE)/.done
	@mkdir -p $(@D)
	sed 's|"+test=registers"|"+test=workload_active"|' $(G150T_SOURCE)/design.json > $@
	grep -q '"+test=workload_active"' $@
$(G150T_MEASURE_DIR)/src_2_3_active/.done: $(G150T_MEASURE_DIR)/src_2_3_active/design.json
	touch $@

# part, configuration, its workload run, the source it reads or nothing
measure_config = $(if $(filter 2.2,$(1)),$(G150T_MEASURE_DIR)/trim_$(2).toml,signoff/spot_engine_150t.toml)
measure_run = $(if $(filter less_steep,$(1)),workload_trim,$(if $(filter active,$(1)),workload_active,$(1)))
measure_source = $(if $(filter less_steep,$(2)),$(G150T_MEASURE_DIR)/src_$(subst .,_,$(1))_less_steep,$(if $(filter active,$(2)),$(if $(filter 2.2,$(1)),$(G150T_BENCH_SOURCE),$(G150T_MEASURE_DIR)/src_2_3_active)))

define measure_rule
.PHONY: measure-$(1)-$(2)
measure-$(1)-$(2): $(G150T_MEASURE_DIR)/$(1)_$(2).done

# a run is made again when the final layout, the configuration or the source changes
$(G150T_MEASURE_DIR)/$(1)_$(2).done: $(if $(filter 2.2,$(1)),$(TRIM_FLOW),$(G150T_FLOW))/6_final.def \
  $(call measure_config,$(1),$(call measure_run,$(2))) \
  $(if $(call measure_source,$(1),$(2)),$(call measure_source,$(1),$(2))/.done,$(if $(filter 2.2,$(1)),$(TRIM_SOURCE),$(G150T_SOURCE))/.done)
	signoff run $(call measure_config,$(1),$(call measure_run,$(2))) \
	    $(if $(filter 2.3,$(1)),-D workload=test=$(call measure_run,$(2))) \
	    $(if $(call measure_source,$(1),$(2)),-D src=$(call measure_source,$(1),$(2))) \
	    --only power,ir --out $(G150T_MEASURE_DIR)/$(1)_$(2) -j $(or $(MEASURE_CORES),4) > $(G150T_MEASURE_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $(G150T_MEASURE_DIR)/$(1)_$(2).log; exit 1; }
	grep -q '^PASS  power' $(G150T_MEASURE_DIR)/$(1)_$(2).log
	$(PYTHON) scripts/group_activity.py --instances $(G150T_MEASURE_DIR)/$(1)_$(2)/power/instances.tsv \
	    --activity $(G150T_MEASURE_DIR)/$(1)_$(2)/activity/activity.tcl --title "release $(1), $(2)" \
	    --tsv $(G150T_MEASURE_DIR)/$(1)_$(2)_groups.tsv > $(G150T_MEASURE_DIR)/$(1)_$(2)_groups.txt
	$(MAKE) --no-print-directory power-table POWER_TABLE_INSTANCES=$(G150T_MEASURE_DIR)/$(1)_$(2)/power/instances.tsv \
	    POWER_TABLE_NETLIST=$(if $(filter 2.2,$(1)),$(TRIM_FLOW),$(G150T_FLOW))/6_final.v \
	    POWER_TABLE_ACTIVITY=$(G150T_MEASURE_DIR)/$(1)_$(2)/activity/activity.tcl \
	    POWER_TABLE_OUT=$(G150T_MEASURE_DIR)/$(1)_$(2)_classes.txt > /dev/null
	touch $$@
endef
$(foreach part,2.2 2.3,$(foreach load,$(G150T_WORKLOADS),$(eval $(call measure_rule,$(part),$(load)))))

# the before-and-after table from the runs above
.PHONY: measure-2.2 measure-2.3 measure-table
measure-2.2: $(foreach load,$(G150T_WORKLOADS),measure-2.2-$(load))
measure-2.3: $(foreach load,$(G150T_WORKLOADS),measure-2.3-$(load))
measure-table:
	$(PYTHON) scripts/measure_table.py --dir $(G150T_MEASURE_DIR) --parts 2.2 2.3 --workloads $(G150T_WORKLOADS)

BUILD_DIR ?= build/flow
THREADS ?= 8
TOP ?= spot_engine
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RTL_FILES ?= rtl/spot_pkg.sv $(filter-out rtl/spot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_PARAMETERS ?=
SYNTH_SDC ?= constraints/func.sdc
SDC_HELPER_DIR ?= /opt/signoff
TIMING_MODES ?= func bist
PYTHON ?= python3
OPENROAD ?= openroad

B := $(BUILD_DIR)
export BUILD_DIR THREADS TOP PLATFORM_DIR SRAM_DIR MACROS SYNTH_PARAMETERS SDC_HELPER_DIR
export REPORT_DIR = $(B)/reports
export NETLIST = $(B)/synth.v

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
STAGE_COMMON := flow/common.tcl

.PHONY: synth floorplan place timing picture congestion check_floorplan FORCE
FORCE:

# A stage key holds the hash of its inputs and of the key before it. It is
# rewritten only when that hash changes, so make redoes a stage on a change of
# content and never on a change of date alone.
define write_key
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key $(@F) changed"; fi
endef

$(B)/keys/synth.key: FORCE
	$(call write_key,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),$(TOP) $(SYNTH_PARAMETERS) $(RTL_FILES))
$(B)/keys/floorplan.key: $(B)/keys/synth.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl,)
$(B)/keys/scan.key: $(B)/keys/floorplan.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/scan_swap.tcl flow/settings/scan.tcl,)
$(B)/keys/grid.key: $(B)/keys/scan.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/grid.tcl flow/settings/grid.tcl,)
$(B)/keys/global_place.key: $(B)/keys/grid.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/global_place.tcl flow/settings/place.tcl $(CONSTRAINTS),)
$(B)/keys/stitch.key: $(B)/keys/global_place.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/scan_stitch.tcl flow/settings/scan.tcl,)
$(B)/keys/place.key: $(B)/keys/stitch.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/place.tcl flow/settings/place.tcl $(CONSTRAINTS),)

$(B)/synth.v: $(B)/keys/synth.key
	@mkdir -p $(REPORT_DIR)
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ \
	    $(SYNTHESIZE) > $(REPORT_DIR)/synth.log 2>&1 || { tail -20 $(REPORT_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_area.py $@ $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) | tee $(REPORT_DIR)/synth_area.rpt

# stage NAME, script, key, stage before
define stage
$(B)/$(1).odb: $(B)/keys/$(3).key | $(4)
	@mkdir -p $(REPORT_DIR)
	$$(LAYOUT) $$(LAYOUT_LOG) $(REPORT_DIR)/$(1).log $(2)
endef
$(eval $(call stage,1_floorplan,flow/floorplan.tcl,floorplan,$(B)/synth.v))
$(eval $(call stage,2_1_scan,flow/scan_swap.tcl,scan,$(B)/1_floorplan.odb))
$(eval $(call stage,2_2_grid,flow/grid.tcl,grid,$(B)/2_1_scan.odb))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,global_place,$(B)/2_2_grid.odb))
$(eval $(call stage,3_2_stitch,flow/scan_stitch.tcl,stitch,$(B)/3_1_global_place.odb))
$(eval $(call stage,3_3_place,flow/place.tcl,place,$(B)/3_2_stitch.odb))

$(B)/reports/place_%.rpt: $(B)/3_3_place.odb
	MODE=$* $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/place_$*.log flow/report_timing.tcl

$(B)/reports/place.png: $(B)/3_3_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(REPORT_DIR)/picture.log 2>&1

synth: $(B)/synth.v
floorplan: $(B)/2_2_grid.odb
place: $(B)/3_3_place.odb
timing: $(foreach m,$(TIMING_MODES),$(B)/reports/place_$(m).rpt)
picture: $(B)/reports/place.png
check_floorplan: $(B)/3_3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(B)/3_3_place.def

$(B)/reports/congestion.log: $(B)/3_3_place.odb
	$(LAYOUT) $(LAYOUT_LOG) $@ flow/report_congestion.tcl

congestion: $(B)/reports/congestion.log

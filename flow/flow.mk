BUILD_DIR ?= build/flow
THREADS ?= 8
TOP ?= spot_engine
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/spot_pkg.sv $(filter-out $(RTL_DIR)/spot_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SYNTH_PARAMETERS ?=
SYNTH_SDC ?= constraints/func.sdc
SYNTH_SDC_READ_DIRS ?=
SDC_HELPER_DIR ?= /opt/signoff
TIMING_MODES ?= func bist
PYTHON ?= python3
OPENROAD ?= openroad

B := $(BUILD_DIR)
export BUILD_DIR THREADS TOP PLATFORM_DIR SRAM_DIR MACROS SYNTH_PARAMETERS SDC_HELPER_DIR

# clock gates from synthesis (release 2.1): the gate, the fewest bits behind one, and registers left ungated
CLOCK_GATE_CELL ?=
CLOCK_GATE_MIN_BITS ?= 8
CLOCK_GATE_EXCEPT ?=
export CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_EXCEPT
export REPORT_DIR = $(B)/reports
export NETLIST = $(B)/synth.v

# a speed grade's constraints and its own flow settings and steps (see flow/common.tcl)
SDC_DIR ?= constraints
FLOW_EXTRA ?=
export SDC_DIR
ifneq ($(FLOW_EXTRA),)
export FLOW_EXTRA
endif
# a stage's key holds its hooks (NAME*.tcl of each FLOW_EXTRA folder), every settings override and the hooks' procs (lib)
extra = $(if $(FLOW_EXTRA),$(sort $(wildcard $(foreach f,$(FLOW_EXTRA),$(foreach n,$(1),$(f)/$(n)*.tcl) $(f)/settings/*.tcl $(f)/lib/*.tcl))))

# SDC_DEPENDS: files of another folder that SDC_DIR's files read
SDC_DEPENDS ?=
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc $(SDC_DEPENDS)))
STAGE_COMMON := flow/common.tcl flow/settings/wires.tcl flow/settings/views.tcl $(LAYOUT_HOOKS)

.PHONY: synth floorplan place cts global_route route final gds lef netlist sdc liberty spef spares views timing picture congestion check_floorplan check-abstract-bad FORCE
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
	$(call write_key,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(SYNTH_SDC),$(TOP) $(SYNTH_PARAMETERS) $(RTL_FILES) $(SYNTH_SDC_READ_DIRS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_EXCEPT)$(if $(KEEP_MODULES), $(KEEP_MODULES)))
$(B)/keys/floorplan.key: $(B)/keys/synth.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl $(call extra,floorplan),)
$(B)/keys/scan.key: $(B)/keys/floorplan.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/scan_swap.tcl flow/settings/scan.tcl $(call extra,scan_swap scan),)
$(B)/keys/grid.key: $(B)/keys/scan.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/grid.tcl flow/settings/grid.tcl $(call extra,grid),)
$(B)/keys/global_place.key: $(B)/keys/grid.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/global_place.tcl flow/settings/place.tcl $(CONSTRAINTS) $(call extra,global_place place),)
$(B)/keys/stitch.key: $(B)/keys/global_place.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/scan_stitch.tcl flow/settings/scan.tcl $(call extra,scan_stitch scan),)
$(B)/keys/spares.key: $(B)/keys/stitch.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/spares.tcl flow/settings/spares.tcl $(call extra,spares),)
$(B)/keys/place.key: $(B)/keys/spares.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/place.tcl flow/settings/place.tcl $(CONSTRAINTS) $(call extra,place),)
$(B)/keys/cts.key: $(B)/keys/place.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/cts.tcl flow/settings/cts.tcl $(CONSTRAINTS) $(call extra,cts),)
$(B)/keys/global_route.key: $(B)/keys/cts.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/global_route.tcl flow/settings/route.tcl $(CONSTRAINTS) $(call extra,global_route route),)
$(B)/keys/route.key: $(B)/keys/global_route.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/route.tcl flow/settings/route.tcl $(CONSTRAINTS) $(call extra,route),)
$(B)/keys/repair.key: $(B)/keys/route.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/route_repair.tcl flow/settings/cts.tcl $(CONSTRAINTS) $(call extra,route_repair cts),)
$(B)/keys/eco.key: $(B)/keys/repair.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/eco.tcl flow/settings/cts.tcl $(CONSTRAINTS) $(call extra,eco cts),)
$(B)/keys/shift_hold.key: $(B)/keys/eco.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/test_hold.tcl flow/settings/cts.tcl $(CONSTRAINTS) $(call extra,test_hold cts),shift)
$(B)/keys/bist_hold.key: $(B)/keys/shift_hold.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/test_hold.tcl flow/settings/cts.tcl $(CONSTRAINTS) $(call extra,test_hold cts),bist)
# A part may end with an electrical repair on the routed layout's extracted
# wires (ELECTRICAL_ECO = 1), which the fill then follows.
ELECTRICAL_ECO ?= 0
# and then with a slew ECO on the longest routed nets (SLEW_ECO = 1, flow/slew_eco.tcl)
SLEW_ECO ?= 0
export SLEW_ECO_FROM := $(if $(filter 1,$(ELECTRICAL_ECO)),6_4_electrical,6_3_bist_hold)
SLEW_ECO_KEY := $(if $(filter 1,$(ELECTRICAL_ECO)),electrical,bist_hold)
export FINISH_FROM := $(if $(filter 1,$(SLEW_ECO)),6_5_slew,$(SLEW_ECO_FROM))
FINISH_KEY := $(if $(filter 1,$(SLEW_ECO)),slew,$(SLEW_ECO_KEY))
$(B)/keys/electrical.key: $(B)/keys/bist_hold.key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/electrical_eco.tcl flow/settings/cts.tcl flow/settings/route.tcl $(CONSTRAINTS) $(call extra,electrical_eco cts route),)
$(B)/keys/slew.key: $(B)/keys/$(SLEW_ECO_KEY).key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/slew_eco.tcl flow/settings/slew_eco.tcl flow/settings/cts.tcl flow/settings/route.tcl $(CONSTRAINTS) $(call extra,slew_eco cts route),)
$(B)/keys/finish.key: $(B)/keys/$(FINISH_KEY).key FORCE
	$(call write_key,$< $(STAGE_COMMON) flow/finish.tcl flow/fill_rules.py flow/settings/route.tcl $(call extra,finish fill_rules route),)

$(B)/synth.v: $(B)/keys/synth.key
	@mkdir -p $(REPORT_DIR)
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_READ_DIRS="$(SYNTH_SDC_READ_DIRS)" SYNTH_NETLIST=$@ \
	    KEEP_MODULES="$(KEEP_MODULES)" KEPT_NETLIST=$(KEPT_NETLIST) \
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
$(eval $(call stage,3_3_spares,flow/spares.tcl,spares,$(B)/3_2_stitch.odb))
$(eval $(call stage,3_4_place,flow/place.tcl,place,$(B)/3_3_spares.odb))
$(eval $(call stage,4_cts,flow/cts.tcl,cts,$(B)/3_4_place.odb))
$(eval $(call stage,5_1_global_route,flow/global_route.tcl,global_route,$(B)/4_cts.odb))
$(eval $(call stage,5_2_route,flow/route.tcl,route,$(B)/5_1_global_route.odb))
$(eval $(call stage,5_3_repair,flow/route_repair.tcl,repair,$(B)/5_2_route.odb))
$(eval $(call stage,6_1_eco,flow/eco.tcl,eco,$(B)/5_3_repair.odb))
$(eval $(call stage,6_4_electrical,flow/electrical_eco.tcl,electrical,$(B)/6_3_bist_hold.odb))
$(eval $(call stage,6_5_slew,flow/slew_eco.tcl,slew,$(B)/$(SLEW_ECO_FROM).odb))
$(eval $(call stage,6_final,flow/finish.tcl,finish,$(B)/$(FINISH_FROM).odb))

# hold in the test modes, one session each
$(B)/6_2_shift_hold.odb: $(B)/keys/shift_hold.key | $(B)/6_1_eco.odb
	HOLD_MODE=shift HOLD_FROM=6_1_eco HOLD_TO=6_2_shift_hold \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/6_2_shift_hold.log flow/test_hold.tcl
$(B)/6_3_bist_hold.odb: $(B)/keys/bist_hold.key | $(B)/6_2_shift_hold.odb
	HOLD_MODE=bist HOLD_FROM=6_2_shift_hold HOLD_TO=6_3_bist_hold \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/6_3_bist_hold.log flow/test_hold.tcl

# hand-off views, each timing corner in a session of its own
VIEW_CORNERS ?= slow typ fast
V := $(B)/views
$(V)/$(TOP).lef $(V)/$(TOP).v &: $(B)/6_final.odb
	$(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/abstract.log flow/abstract.tcl
$(V)/$(TOP)_%.lib $(V)/$(TOP)_%.spef &: $(B)/6_final.odb flow/views.tcl flow/settings/views.tcl
	CORNER=$* $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/views_$*.log flow/views.tcl

# constraints of each mode, in a session of its own
SDC_MODES ?= func bist shift
$(V)/$(TOP)_%.sdc: $(B)/6_final.odb
	MODE=$* $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/sdc_$*.log flow/mode_sdc.tcl

# spare groups for a later metal-only change
$(V)/$(TOP)_spares.csv: $(B)/6_final.odb scripts/spare_list.py
	$(PYTHON) scripts/spare_list.py $(B)/6_final.def $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)

KLAYOUT_TECH ?= $(PLATFORM_DIR)/sg13g2.lyt
$(B)/6_final.gds: $(B)/6_final.odb flow/stream.py
	$(PYTHON) flow/stream.py $(B)/6_final.def $@ $(KLAYOUT_TECH) \
	    $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef) -- \
	    $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) \
	    > $(REPORT_DIR)/stream.log 2>&1 || { tail -20 $(REPORT_DIR)/stream.log; exit 1; }

# timing of one stage, each mode at each corner
TIMING_STAGE ?= 3_4_place
TIMING_CORNERS ?= slow fast
$(B)/reports/$(TIMING_STAGE)_%.rpt: $(B)/$(TIMING_STAGE).odb
	STAGE=$(TIMING_STAGE) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/$(TIMING_STAGE)_$*.log flow/report_timing.tcl

$(B)/reports/%_congestion.png: $(B)/%.odb
	STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/congestion_picture.tcl > $(REPORT_DIR)/picture_$*.log 2>&1

$(B)/reports/%.png: $(B)/%.odb
	STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(REPORT_DIR)/picture_$*.log 2>&1

# the README's picture, made from the final layout
doc/layout.png: $(B)/reports/6_final.png
	convert $< -resize 640x -colors 256 $@

synth: $(B)/synth.v
floorplan: $(B)/2_2_grid.odb
place: $(B)/3_4_place.odb
cts: $(B)/4_cts.odb
global_route: $(B)/5_1_global_route.odb
route: $(B)/5_2_route.odb
final: $(B)/6_final.odb
gds: $(V)/$(TOP).gds
lef: $(V)/$(TOP).lef
netlist: $(V)/$(TOP).v
sdc: $(foreach m,$(SDC_MODES),$(V)/$(TOP)_$(m).sdc)
liberty: $(foreach c,$(VIEW_CORNERS),$(V)/$(TOP)_$(c).lib)
spef: $(foreach c,$(VIEW_CORNERS),$(V)/$(TOP)_$(c).spef)
spares: $(V)/$(TOP)_spares.csv
views: gds lef netlist sdc liberty spef spares
timing: $(foreach m,$(TIMING_MODES),$(foreach c,$(TIMING_CORNERS),$(B)/reports/$(TIMING_STAGE)_$(m)_$(c).rpt))
picture: $(B)/reports/3_4_place.png $(B)/reports/6_final.png $(B)/reports/5_1_global_route_congestion.png
FLOORPLAN_OPTIONS ?=
check_floorplan: $(B)/3_4_place.odb $(V)/$(TOP).lef
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_OPTIONS) $(B)/3_4_place.def $(NETLIST) $(V)/$(TOP).lef

# The floorplan check must fail on a copy of the abstract with one pixel
# pin moved to the west edge, and fail on that pin.
ABSTRACT_BAD_DIR ?= build/checks/abstract_bad
ABSTRACT_BAD_PIN ?= pix_valid[0]
check-abstract-bad: $(B)/3_4_place.odb $(V)/$(TOP).lef
	@mkdir -p $(ABSTRACT_BAD_DIR)
	$(PYTHON) scripts/move_lef_pin.py $(V)/$(TOP).lef $(ABSTRACT_BAD_DIR)/$(TOP).lef '$(ABSTRACT_BAD_PIN)' west
	@if $(PYTHON) scripts/check_floorplan.py $(B)/3_4_place.def $(NETLIST) $(ABSTRACT_BAD_DIR)/$(TOP).lef \
	    > $(ABSTRACT_BAD_DIR)/check.rpt; then \
	    echo "the floorplan check passed an abstract with $(ABSTRACT_BAD_PIN) on the west edge"; exit 1; fi
	@grep '^FAIL' $(ABSTRACT_BAD_DIR)/check.rpt
	@grep -qF "FAIL  abstract: signal pins on their sides ['$(ABSTRACT_BAD_PIN) west']" $(ABSTRACT_BAD_DIR)/check.rpt \
	    || { echo "the floorplan check failed, but not on $(ABSTRACT_BAD_PIN) alone"; exit 1; }
	@echo "the floorplan check fails on $(ABSTRACT_BAD_PIN) on the west edge, as it must"

$(B)/reports/congestion.log: $(B)/3_4_place.odb
	$(LAYOUT) $(LAYOUT_LOG) $@ flow/report_congestion.tcl

congestion: $(B)/reports/congestion.log

# every endpoint's worst setup slack of one stage, slow corner, and slack by path class
CLASS_STAGE ?= 3_4_place
CLASS_SLACK_MAX ?= 1.5
$(B)/reports/endpoints_$(CLASS_STAGE)_%.tsv: $(B)/$(CLASS_STAGE).odb flow/endpoint_slack.tcl
	STAGE=$(CLASS_STAGE) MODE=$* CORNER=slow SLACK_MAX=$(CLASS_SLACK_MAX) ENDPOINT_SLACK=$@ \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/endpoints_$(CLASS_STAGE)_$*.log flow/endpoint_slack.tcl > /dev/null
endpoint-classes: $(B)/reports/endpoints_$(CLASS_STAGE)_func.tsv $(B)/reports/endpoints_$(CLASS_STAGE)_bist.tsv
	$(PYTHON) scripts/path_classes.py $^ | tee $(REPORT_DIR)/classes_$(CLASS_STAGE).rpt
.PHONY: endpoint-classes

# a grade's macro clock report on the finished layout (its FLOW_EXTRA step)
MACRO_CLOCK_MIN_LEAD ?= 0
macro-clocks-report: $(B)/6_final.odb
	STAGE=6_final MACRO_CLOCK_REPORT=$(REPORT_DIR)/macro_clocks_final.rpt MACRO_CLOCK_MIN_LEAD=$(MACRO_CLOCK_MIN_LEAD) \
	    READ_REGISTER_REPORT=$(REPORT_DIR)/read_registers_final.rpt \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/macro_clocks_final.log $(firstword $(wildcard $(addsuffix /report_macro_clocks.tcl,$(FLOW_EXTRA)))) > /dev/null \
	    || { grep -E 'FAIL|Error' $(REPORT_DIR)/macro_clocks_final.log; exit 1; }
	cat $(REPORT_DIR)/macro_clocks_final.rpt
	grep -E '^(macro clocks|read registers):' $(REPORT_DIR)/macro_clocks_final.log
.PHONY: macro-clocks-report

# each beam band's placed density, strip read and residue link slack (slow, func)
BAND_STAGE ?= 3_4_place
BAND_MAX_DENSITY ?= 75
BAND_REPORT := $(B)/reports/bands_$(BAND_STAGE)_$(BAND_MAX_DENSITY).rpt
$(BAND_REPORT): $(B)/$(BAND_STAGE).odb flow/band_report.tcl
	STAGE=$(BAND_STAGE) BAND_REPORT=$@ BAND_MAX_DENSITY=$(BAND_MAX_DENSITY) \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/bands_$(BAND_STAGE).log flow/band_report.tcl > /dev/null \
	    || { grep -E 'Error' $(REPORT_DIR)/bands_$(BAND_STAGE).log; exit 1; }
band-report: $(BAND_REPORT)
	@cat $<
	@! grep -q '^FAIL' $<
.PHONY: band-report

# Flow and sign-off extraction on one routed database (WIRE_RUN, a sign-off
# run of it with timing and parasitics): slack, slew and wire capacitance of
# the platform's rules and of the flow's copy of sign-off's, each against
# sign-off. The comparison must fail on a flow report cut short.
WIRE_RUN ?=
WIRE_STAGE ?= 6_final
WIRE_CORNER := slow_1p08V_125C
WIRE_KINDS := platform signoff file
.PHONY: wire-agreement
wire-agreement: $(B)/$(WIRE_STAGE).odb
	@test -n "$(WIRE_RUN)" || { echo "WIRE_RUN names no sign-off run"; exit 1; }
	$(PYTHON) scripts/wire_agreement.py pins $(WIRE_RUN) --corner $(WIRE_CORNER) > $(REPORT_DIR)/wire_pins.txt
	for kind in $(WIRE_KINDS); do \
	    STAGE=$(WIRE_STAGE) CORNER=slow MODE=func WIRES=$$kind SPEF_IN=$(WIRE_RUN)/parasitics/$(WIRE_CORNER).spef \
	    PINS=$(REPORT_DIR)/wire_pins.txt WIRE_REPORT=$(REPORT_DIR)/wires_$$kind.tsv \
	    $(LAYOUT) $(LAYOUT_LOG) $(REPORT_DIR)/wires_$$kind.log flow/wire_report.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) scripts/wire_agreement.py table $(WIRE_RUN) --corner $(WIRE_CORNER) \
	    $(foreach k,$(WIRE_KINDS),--flow $(k)=$(REPORT_DIR)/wires_$(k).tsv) | tee $(REPORT_DIR)/wire_agreement.rpt
	head -3 $(REPORT_DIR)/wires_signoff.tsv > $(REPORT_DIR)/wires_short.tsv
	@if $(PYTHON) scripts/wire_agreement.py table $(WIRE_RUN) --corner $(WIRE_CORNER) \
	    --flow short=$(REPORT_DIR)/wires_short.tsv file=$(REPORT_DIR)/wires_file.tsv > /dev/null 2>&1; then \
	    echo "the comparison passed a flow report cut short"; exit 1; fi
	@echo "the comparison fails on a flow report cut short, as it must"

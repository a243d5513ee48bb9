ECO_NAME ?= count_wrap
ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

.PHONY: eco-source

# patched copy of the design, bench and model
$(ECO_SOURCE)/.done: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/*.py) design.json eco/eco.mk
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	$(PYTHON) eco/relocate_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)
	touch $@

eco-source: $(ECO_SOURCE)/.done

# synthesis of the patched RTL, the reference for equivalence
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

$(ECO_SYNTH)/keys/synth.key: $(ECO_SOURCE)/.done FORCE
	$(call write_key,$(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS),$(TOP) $(SYNTH_PARAMETERS) $(RTL_FILES))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/keys/synth.key
	@mkdir -p $(ECO_SYNTH)/reports
	BUILD_DIR=$(ECO_SYNTH) REPORT_DIR=$(ECO_SYNTH)/reports SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	    SYNTH_NETLIST=$@ $(SYNTHESIZE) > $(ECO_SYNTH)/reports/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/reports/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)/synth.v

.PHONY: eco-synth

# layout of the ECO, from release 1.0's final database
ECO_FLOW := $(ECO_DIR)/flow
ECO_SCRIPTS := $(addprefix eco/$(ECO_NAME)/,find_nets.py eco.tcl route.tcl splice_def.py finish.tcl)
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_ENV = BUILD_DIR=$(B) ECO_OUT=$(ECO_FLOW) ECO_TAPS=$(ECO_FLOW)/eco_taps.tcl REPORT_DIR=$(ECO_FLOW)/reports

$(ECO_FLOW)/keys/eco.key: $(B)/keys/finish.key FORCE
	$(call write_key,$< $(STAGE_COMMON) $(ECO_SCRIPTS) flow/settings/route.tcl flow/fill_rules.py,)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/keys/eco.key | $(B)/6_final.odb
	@mkdir -p $(ECO_FLOW)/reports
	$(PYTHON) eco/$(ECO_NAME)/find_nets.py $(B)/6_final.v $(B)/6_final.def $(ECO_LIBERTY) \
	    --out $(ECO_FLOW)/eco_plan.json --tcl $(ECO_FLOW)/eco_taps.tcl > $(ECO_FLOW)/reports/find_nets.log \
	    || { cat $(ECO_FLOW)/reports/find_nets.log; exit 1; }
	$(ECO_ENV) $(LAYOUT) $(LAYOUT_LOG) $(ECO_FLOW)/reports/eco.log eco/$(ECO_NAME)/eco.tcl
	$(ECO_ENV) $(LAYOUT) $(LAYOUT_LOG) $(ECO_FLOW)/reports/route.log eco/$(ECO_NAME)/route.tcl
	@test ! -s $(ECO_FLOW)/eco_route_drc.rpt || { echo "the ECO route left violations"; exit 1; }
	$(PYTHON) eco/$(ECO_NAME)/splice_def.py $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/eco_scratch.def \
	    $(ECO_FLOW)/eco_nets.txt $(ECO_FLOW)/eco_routed.def
	$(ECO_ENV) $(LAYOUT) $(LAYOUT_LOG) $(ECO_FLOW)/reports/finish.log eco/$(ECO_NAME)/finish.tcl

# GDS: metal fill again on Metal1 to Metal3, release 1.0's fill elsewhere
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb flow/stream.py
	$(PYTHON) flow/stream.py $(ECO_FLOW)/6_final.def $@ $(KLAYOUT_TECH) \
	    $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef) -- \
	    $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) \
	    > $(ECO_FLOW)/reports/stream.log 2>&1 || { tail -20 $(ECO_FLOW)/reports/stream.log; exit 1; }

$(ECO_FLOW)/6_final_filled.gds: $(ECO_FLOW)/6_final.gds $(B)/6_final_filled.gds flow/fill_gds.py eco/$(ECO_NAME)/keep_fill.py
	$(PYTHON) flow/fill_gds.py $< $(ECO_FLOW)/6_final_metal_fill.gds --layers Metal1 Metal2 Metal3 \
	    --threads $(FILL_THREADS) > $(ECO_FLOW)/reports/fill.log 2>&1 || { tail -20 $(ECO_FLOW)/reports/fill.log; exit 1; }
	$(PYTHON) eco/$(ECO_NAME)/keep_fill.py $(B)/6_final_filled.gds $(ECO_FLOW)/6_final_metal_fill.gds $@ \
	    --layers 1 50 67 >> $(ECO_FLOW)/reports/fill.log
	rm -f $(ECO_FLOW)/6_final_metal_fill.gds

# masks: only Metal1 to Metal3 and Via1 and Via2 may differ from release 1.0
ECO_MASK_LAYERS ?= 8 19 10 29 30
eco-masks: $(ECO_FLOW)/6_final_filled.gds $(B)/6_final_filled.gds
	$(PYTHON) eco/$(ECO_NAME)/compare_masks.py $(B)/6_final_filled.gds $< --may-change $(ECO_MASK_LAYERS) \
	    --names 1=Activ 5=GatPoly 8=Metal1 19=Via1 10=Metal2 29=Via2 30=Metal3 49=Via3 50=Metal4 66=Via4 67=Metal5 \
	    125=TopVia1 126=TopMetal1 133=TopVia2 134=TopMetal2 | tee $(ECO_FLOW)/reports/masks.rpt | grep -v '^same'

eco-layout: $(ECO_FLOW)/6_final_filled.gds

.PHONY: eco-layout eco-masks

# bench of the patched copy, every run in both simulators
ECO_SIM_DIR ?= $(ECO_DIR)/sim
ECO_BENCH_TESTS ?= $(SIM_TESTS) count_wrap

.PHONY: eco-bench

eco-bench: eco-source
	$(MAKE) --no-print-directory -k sim-verilator sim-poppy SIM_DIR=$(ECO_SIM_DIR) \
	  SIM_RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(RTL_FILES))" \
	  SIM_TB_FILES="$(addprefix $(ECO_SOURCE)/,$(SIM_TB_FILES))" \
	  SIM_TB_CHECKS="$(addprefix $(ECO_SOURCE)/,$(SIM_TB_CHECKS))" \
	  SIM_TESTS="$(ECO_BENCH_TESTS)" SIM_DEFINES=SWEEP_COUNT_PRELOAD

# equivalence of the ECO's routed netlist with the patched RTL
eco-equiv: $(ECO_SOURCE)/.done $(ECO_SYNTH)/synth.v $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory equiv EQUIV_DEPS= EQUIV_DIR=$(ECO_DIR)/equiv \
	  EQUIV_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_LAYOUT_NETLIST=$(ECO_FLOW)/6_final.v \
	  EQUIV_STAGES=$(ECO_SYNTH)/synth_stages

.PHONY: eco-equiv

# hand-off views of release 1.1, from the ECO's database, each corner and
# mode in a session of its own
ECO_VIEWS := $(ECO_FLOW)/views
ECO_LAYOUT_RUN = BUILD_DIR=$(ECO_FLOW) REPORT_DIR=$(ECO_FLOW)/reports $(LAYOUT) $(LAYOUT_LOG)

$(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v &: $(ECO_FLOW)/6_final.odb flow/abstract.tcl
	$(ECO_LAYOUT_RUN) $(ECO_FLOW)/reports/abstract.log flow/abstract.tcl
$(ECO_VIEWS)/$(TOP)_%.lib $(ECO_VIEWS)/$(TOP)_%.spef &: $(ECO_FLOW)/6_final.odb flow/views.tcl flow/settings/views.tcl
	CORNER=$* $(ECO_LAYOUT_RUN) $(ECO_FLOW)/reports/views_$*.log flow/views.tcl
$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_FLOW)/6_final.odb flow/mode_sdc.tcl
	MODE=$* $(ECO_LAYOUT_RUN) $(ECO_FLOW)/reports/sdc_$*.log flow/mode_sdc.tcl
$(ECO_VIEWS)/$(TOP)_spares.csv: $(ECO_FLOW)/6_final.odb scripts/spare_list.py
	$(PYTHON) scripts/spare_list.py $(ECO_FLOW)/6_final.def $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
$(ECO_VIEWS)/$(TOP).gds: $(ECO_FLOW)/6_final_filled.gds
	@mkdir -p $(@D)
	cp $< $@

ECO_VIEW_FILES := $(ECO_VIEWS)/$(TOP).gds $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v \
  $(foreach m,$(SDC_MODES),$(ECO_VIEWS)/$(TOP)_$(m).sdc) $(ECO_VIEWS)/$(TOP)_spares.csv \
  $(foreach c,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(c).lib $(ECO_VIEWS)/$(TOP)_$(c).spef)

eco-views: $(ECO_VIEW_FILES)

eco-manifest:
	$(PYTHON) scripts/release_manifest.py --views $(ECO_VIEWS) --top $(TOP) --corners $(VIEW_CORNERS) \
	    --modes $(SDC_MODES) --out $(ECO_VIEWS)/$(TOP)_manifest.txt

# The abstract is release 1.0's, every PIN block and all else byte for byte.
# The ECO's database is read from its DEF, which creates the supply pins
# first, so VDD and VSS lead the PIN blocks; the check names any such move.
# It must fail on the abstract with one pin moved that check-abstract-bad writes.
eco-abstract: $(ECO_VIEWS)/$(TOP).lef $(V)/$(TOP).lef check-abstract-bad
	$(PYTHON) eco/$(ECO_NAME)/compare_abstracts.py $(V)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef
	@if $(PYTHON) eco/$(ECO_NAME)/compare_abstracts.py $(V)/$(TOP).lef $(ABSTRACT_BAD_DIR)/$(TOP).lef; then \
	    echo "the abstract comparison passed an abstract with a moved pin"; exit 1; fi

# port timing of the ECO's database beside its Liberty models
ECO_MODEL_TIMING := $(ECO_DIR)/model_timing

define eco_port_timing
$(ECO_MODEL_TIMING)/$(1)_$(2).tsv: $(ECO_FLOW)/6_final.odb $(ECO_VIEWS)/$(TOP)_$(1).spef flow/port_timing.tcl
	@mkdir -p $$(@D)
	BUILD_DIR=$(ECO_FLOW) REPORT_DIR=$(ECO_FLOW)/reports CORNER=$(1) MODE=$(2) PORT_TIMING=$$@ \
	    $$(LAYOUT) $$(LAYOUT_LOG) $$(@D)/$(1)_$(2).log flow/port_timing.tcl > /dev/null || { tail -5 $$(@D)/$(1)_$(2).log; exit 1; }
endef
$(foreach c,$(VIEW_CORNERS),$(foreach m,$(MODEL_TIMING_MODES),$(eval $(call eco_port_timing,$(c),$(m)))))

eco-timing-model-table: $(foreach c,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(c).lib $(ECO_MODEL_TIMING)/$(c)_func.tsv $(ECO_MODEL_TIMING)/$(c)_shift.tsv)
	$(PYTHON) scripts/timing_model_table.py --build '$(ECO_FLOW)' --out $(ECO_MODEL_TIMING)/timing_models.rst \
	    --ports $(ECO_MODEL_TIMING)/ports_over_limit.txt \
	    $(foreach c,$(VIEW_CORNERS),--corner $(c) $(ECO_VIEWS)/$(TOP)_$(c).lib $(ECO_MODEL_TIMING)/$(c)_func.tsv $(ECO_MODEL_TIMING)/$(c)_shift.tsv)

# timing with the GDS fill of release 1.1; the session reads the fill boxes from the build folder it is given
ECO_FILL_TIMING_REPORTS := $(foreach m,$(FILL_TIMING_MODES),$(foreach c,$(FILL_TIMING_CORNERS),$(ECO_FLOW)/reports/fill_timing_$(m)_$(c).rpt))

$(ECO_FLOW)/fill_boxes.txt: $(ECO_FLOW)/6_final_filled.gds scripts/gds_fill_boxes.py
	$(PYTHON) scripts/gds_fill_boxes.py $< $@

$(ECO_FLOW)/reports/fill_timing_%.rpt: private THREADS = $(FILL_TIMING_THREADS)
$(ECO_FLOW)/reports/fill_timing_%.rpt: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/fill_boxes.txt flow/fill_timing.tcl
	BUILD_DIR=$(ECO_FLOW) REPORT_DIR=$(ECO_FLOW)/reports MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(LAYOUT) $(LAYOUT_LOG) $(ECO_FLOW)/reports/fill_timing_$*.log flow/fill_timing.tcl || { rm -f $@; exit 1; }

eco-fill-timing:
	@$(MAKE) --no-print-directory -k -j $(words $(ECO_FILL_TIMING_REPORTS)) $(ECO_FILL_TIMING_REPORTS); \
	status=$$?; $(PYTHON) scripts/check_fill_timing.py $(ECO_FILL_TIMING_REPORTS) && test $$status -eq 0

# floorplan, abstract and scan targets on the ECO's layout
eco-floorplan: $(ECO_FLOW)/6_final.odb $(ECO_VIEWS)/$(TOP).lef $(ECO_SYNTH)/synth.v
	$(PYTHON) scripts/check_floorplan.py $(ECO_FLOW)/6_final.def $(ECO_SYNTH)/synth.v $(ECO_VIEWS)/$(TOP).lef

# netlist simulations of the ECO: scan shift, BIST, four-state power-up and the flag
ECO_CHECKS = BUILD_DIR=$(ECO_FLOW) CHECK_DIR=$(ECO_DIR)/checks CHECK_STAGE=6_final \
  CHECK_SYNTH_NETLIST=$(ECO_SYNTH)/synth.v CHECK_RTL_FILES="$(ECO_RTL_FILES)"

eco-scan-shift eco-bist-netlist eco-four-state: eco-%: $(ECO_FLOW)/6_final.odb $(ECO_SYNTH)/synth.v
	$(MAKE) --no-print-directory $* $(ECO_CHECKS)

eco-bench-routed: $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory eco-bench-netlist ECO_BENCH_NETLIST=$(ECO_FLOW)/6_final.v \
	    ECO_BENCH_NETLIST_DIR=$(ECO_DIR)/sim_netlist

.PHONY: eco-views eco-manifest eco-abstract eco-timing-model-table eco-fill-timing eco-floorplan
.PHONY: eco-scan-shift eco-bist-netlist eco-four-state eco-bench-routed

# Release 1.0 still builds byte for byte: its views equal the manifest of
# run r06 (eco/release_1_0_manifest.txt, written by scripts/release_manifest.py).
check-release-1.0: release-manifest
	cmp eco/release_1_0_manifest.txt $(V)/$(TOP)_manifest.txt && echo "release 1.0 views equal those of run r06"

# Release 1.1 still builds byte for byte: its views equal the manifest of
# run r08 (eco/release_1_1_manifest.txt, written by scripts/release_manifest.py).
RELEASE_1_1_MANIFEST ?= eco/release_1_1_manifest.txt

check-release-1.1: eco-manifest
	cmp $(RELEASE_1_1_MANIFEST) $(ECO_VIEWS)/$(TOP)_manifest.txt && echo "release 1.1 views equal those of run r08"

# The mask comparison must fail when Metal2, which the ECO changed, is not
# among the layers that may differ.
eco-masks-bad: $(ECO_FLOW)/6_final_filled.gds $(B)/6_final_filled.gds
	@if $(PYTHON) eco/$(ECO_NAME)/compare_masks.py $(B)/6_final_filled.gds $< --may-change 8 19 29 30 \
	    > $(ECO_FLOW)/reports/masks_bad.rpt; then \
	    echo "the mask comparison passed with Metal2 held"; exit 1; fi
	@grep -q '^FAIL .* 10/0:' $(ECO_FLOW)/reports/masks_bad.rpt \
	    || { echo "the mask comparison failed, but not on Metal2"; exit 1; }
	@echo "the mask comparison fails on Metal2 when it is held, as it must"

# decap, spares and clock skew of the ECO's layout; utilization stays that of the freeze
eco-layout-checks: $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory check-decap check-spares check-clocks BUILD_DIR=$(ECO_FLOW) \
	    LAYOUT_CHECK_DIR=$(ECO_DIR)/checks/layout

.PHONY: check-release-1.0 check-release-1.1 eco-masks-bad eco-layout-checks

# mutants of the COUNT_WRAP flag against the count_wrap run. Sign-off's
# mutants are drawn in the flattened design, where the run's preload of
# SWEEP_COUNT has nothing to force, so the flag gets a check of its own.
ECO_FLAG_MUTANTS_DIR ?= $(ECO_DIR)/flag_mutants

.PHONY: eco-flag-mutants

eco-flag-mutants: eco-source
	$(PYTHON) eco/$(ECO_NAME)/flag_mutants.py eco/$(ECO_NAME)/flag_mutants.txt --source $(ECO_SOURCE) \
	    --out $(ECO_FLAG_MUTANTS_DIR) --make "$(MAKE)" --rtl-files "$(RTL_FILES)" \
	    --tb-files "$(SIM_TB_FILES)" --tb-checks "$(SIM_TB_CHECKS)"

# The nets whose DEF entry differs from release 1.0 are exactly those of the
# ECO's plan; the check must fail on a plan that leaves one out.
eco-nets: $(ECO_FLOW)/6_final.odb
	cd eco/$(ECO_NAME) && $(PYTHON) compare_nets.py $(CURDIR)/$(B)/6_final.def $(CURDIR)/$(ECO_FLOW)/6_final.def \
	    $(CURDIR)/$(ECO_FLOW)/eco_nets.txt
	@sed 1,2d $(ECO_FLOW)/eco_nets.txt > $(ECO_DIR)/eco_nets_short.txt
	@if cd eco/$(ECO_NAME) && $(PYTHON) compare_nets.py $(CURDIR)/$(B)/6_final.def $(CURDIR)/$(ECO_FLOW)/6_final.def \
	    $(CURDIR)/$(ECO_DIR)/eco_nets_short.txt > /dev/null; then \
	    echo "the net comparison passed a plan with a net left out"; exit 1; fi
	@echo "the net comparison fails on a plan with a net left out, as it must"

.PHONY: eco-nets

# picture of the ECO's region for the documents
doc/eco_count_wrap.png: $(ECO_FLOW)/6_final.odb eco/$(ECO_NAME)/eco_picture.py
	cd eco/$(ECO_NAME) && $(PYTHON) eco_picture.py $(CURDIR)/$(ECO_FLOW)/6_final.def $(CURDIR)/$(ECO_FLOW)/eco_nets.txt \
	    $(CURDIR)/$(ECO_FLOW)/eco_cells.txt $(CURDIR)/$@

# idle standard-cell power of the ECO's layout, on the patched RTL's activity
eco-idle-power: eco-source $(ECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory check-idle-power BUILD_DIR=$(ECO_FLOW) POWER_DIR=$(ECO_DIR)/checks/power \
	    SIM_DIR=$(ECO_DIR)/sim_power SIM_RTL_FILES="$(ECO_RTL_FILES)" \
	    SIM_TB_FILES="$(addprefix $(ECO_SOURCE)/,$(SIM_TB_FILES))"

.PHONY: eco-idle-power

# Bist read timing of the strip SRAMs of each release. In bist mode B_DOUT is
# launched by B_BIST_CLK from the BIST tree, while the kit's Liberty times it
# from B_CLK on the beam tree, so the check takes sign-off's slack less the
# later arrival at B_BIST_CLK and the common path credit that the BIST tree
# gives up. BIST_CLOCK_GATE_NS puts a delay behind the BIST clock gate, to see
# the check fail on a late BIST tree.
BIST_CLOCK_DIR ?= build/checks/bist_clock
BIST_CLOCK_GATE_NS ?= 0

$(BIST_CLOCK_DIR)/1.0/signoff/report.json: $(B)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only parasitics,slack --out $(@D) || { rm -f $@; exit 1; }

$(BIST_CLOCK_DIR)/1.1/signoff/report.json: $(ECO_FLOW)/6_final.odb
	signoff run $(ECO_SIGNOFF_CONFIG) --only parasitics,slack --out $(@D) || { rm -f $@; exit 1; }

check-bist-clock-1.0: $(BIST_CLOCK_DIR)/1.0/signoff/report.json
	$(PYTHON) scripts/bist_clock.py --release 1.0 --def $(B)/6_final.def --signoff $(<D) \
	    --layout "$(LAYOUT) $(LAYOUT_LOG)" --out $(BIST_CLOCK_DIR)/1.0 --gate-delay $(BIST_CLOCK_GATE_NS)

check-bist-clock-1.1: $(BIST_CLOCK_DIR)/1.1/signoff/report.json
	$(PYTHON) scripts/bist_clock.py --release 1.1 --def $(ECO_FLOW)/6_final.def --signoff $(<D) \
	    --layout "$(LAYOUT) $(LAYOUT_LOG)" --out $(BIST_CLOCK_DIR)/1.1 --gate-delay $(BIST_CLOCK_GATE_NS)

.PHONY: check-bist-clock-1.0 check-bist-clock-1.1

# Release 1.1's own checks and its frozen check. Release 1.1 is release
# 1.0's final database with the count-wrap ECO; the current parts are built
# from RTL, so neither the build nor CI makes it.
ECO_OWN_CHECKS := check-release-1.0 check-release-1.1 check-bist-clock-1.1 eco-abstract eco-masks eco-masks-bad eco-floorplan check-abstract-bad \
  eco-nets eco-layout-checks eco-fill-timing eco-scan-shift eco-four-state eco-bist-netlist eco-equiv eco-bench eco-bench-routed \
  eco-idle-power eco-flag-mutants

eco-own-checks:
	@failed=0; for check in $(ECO_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

eco-signoff-frozen: eco-layout
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen --out $(ECO_DIR)/signoff_frozen

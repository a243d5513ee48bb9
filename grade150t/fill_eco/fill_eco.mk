# Release 2.3's fill ECO (grade150t/fill_eco/fill_eco.tcl), made on a copy of
# the released final database under build/g150t/fill_eco. It is not part of
# release 2.3's views: the released views stay those of run r17's manifest.
# make g150t-fill-eco makes it and times it with the GDS fill as the own
# check g150t-own-fill-timing does (at least +0.2 ns); make
# g150t-fill-eco-signoff runs sign-off's timing and layout checks on it.
G150T_FE_DIR := $(G150T_DIR)/fill_eco
G150T_FE_MARGIN ?= 0.25
G150T_FE_REPORTS := $(foreach m,$(FILL_TIMING_MODES),$(foreach c,$(FILL_TIMING_CORNERS),$(G150T_FE_DIR)/reports/fill_timing_$(m)_$(c).rpt))
G150T_FE_ENV = BUILD_DIR=$(G150T_FE_DIR) REPORT_DIR=$(G150T_FE_DIR)/reports SDC_DIR=grade150t/constraints \
  FLOW_EXTRA="grade150/flow grade150t/flow"

$(G150T_FE_DIR)/6_final.odb: $(G150T_FLOW)/6_final.odb $(G150T_FLOW)/fill_boxes.txt grade150t/fill_eco/fill_eco.tcl $(STAGE_COMMON)
	rm -rf $(G150T_FE_DIR)
	mkdir -p $(G150T_FE_DIR)/reports
	cp $(G150T_FLOW)/synth.v $(G150T_FE_DIR)/synth.v
	FILL_ECO_FROM=$(G150T_FLOW) FILL_ECO_SETUP_MARGIN=$(G150T_FE_MARGIN) $(G150T_FE_ENV) \
	    $(LAYOUT) $(LAYOUT_LOG) $(G150T_FE_DIR)/reports/fill_eco.log grade150t/fill_eco/fill_eco.tcl \
	    || { rm -f $@; exit 1; }

# The ECO's folder has no flow of its own, so its stream, fill and fill
# timing are made here with the release flow's scripts.
$(G150T_FE_DIR)/6_final.gds: $(G150T_FE_DIR)/6_final.odb flow/stream.py
	$(PYTHON) flow/stream.py $(G150T_FE_DIR)/6_final.def $@ $(KLAYOUT_TECH) \
	    $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef) -- \
	    $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) \
	    > $(G150T_FE_DIR)/reports/stream.log 2>&1 || { tail -20 $(G150T_FE_DIR)/reports/stream.log; exit 1; }
$(G150T_FE_DIR)/6_final_filled.gds: $(G150T_FE_DIR)/6_final.gds flow/fill_gds.py
	$(PYTHON) flow/fill_gds.py $< $@ --threads 2 > $(G150T_FE_DIR)/reports/fill.log 2>&1 \
	    || { tail -20 $(G150T_FE_DIR)/reports/fill.log; exit 1; }
$(G150T_FE_DIR)/fill_boxes.txt: $(G150T_FE_DIR)/6_final_filled.gds scripts/gds_fill_boxes.py
	$(PYTHON) scripts/gds_fill_boxes.py $< $@
$(G150T_FE_DIR)/reports/fill_timing_%.rpt: $(G150T_FE_DIR)/6_final.odb $(G150T_FE_DIR)/fill_boxes.txt flow/fill_timing.tcl $(STAGE_COMMON)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(G150T_FE_ENV) \
	    $(LAYOUT) $(LAYOUT_LOG) $(G150T_FE_DIR)/reports/fill_timing_$*.log flow/fill_timing.tcl || { rm -f $@; exit 1; }

.PHONY: g150t-fill-eco g150t-fill-eco-signoff
g150t-fill-eco: g150t-source
	$(G150T_RUN) $(G150T_FLOW)/fill_boxes.txt
	$(MAKE) --no-print-directory $(G150T_FE_REPORTS)
	$(PYTHON) scripts/check_fill_timing.py $(G150T_FE_REPORTS) --setup-min 0.2
	$(PYTHON) eco/beam_trim/compare_layout.py diff $(G150T_FLOW)/6_final.def $(G150T_FE_DIR)/6_final.def \
	    --out $(G150T_FE_DIR)/layout_diff.json

G150T_FE_SIGNOFF_CHECKS ?= $(SIGNOFF_LAYOUT_CHECKS),drc,lvs
g150t-fill-eco-signoff: g150t-fill-eco
	signoff run signoff/spot_engine_150t.toml -D flow=$(G150T_FE_DIR) --only $(G150T_FE_SIGNOFF_CHECKS) \
	    --out $(G150T_FE_DIR)/signoff -j $(SIGNOFF_CORES)

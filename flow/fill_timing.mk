# timing with the metal fill of the hand-off GDS, which the database lacks
FILL_TIMING_MODES ?= func bist shift
FILL_TIMING_CORNERS ?= slow fast
FILL_TIMING_THREADS ?= 2
FILL_TIMING_REPORTS := $(foreach m,$(FILL_TIMING_MODES),$(foreach c,$(FILL_TIMING_CORNERS),$(B)/reports/fill_timing_$(m)_$(c).rpt))

$(B)/fill_boxes.txt: $(B)/6_final_filled.gds scripts/gds_fill_boxes.py
	$(PYTHON) scripts/gds_fill_boxes.py $< $@

$(B)/reports/fill_timing_%.rpt: private THREADS = $(FILL_TIMING_THREADS)
$(B)/reports/fill_timing_%.rpt: $(B)/6_final.odb $(B)/fill_boxes.txt flow/fill_timing.tcl $(STAGE_COMMON) $(CONSTRAINTS)
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(LAYOUT) $(LAYOUT_LOG) $(B)/reports/fill_timing_$*.log flow/fill_timing.tcl || { rm -f $@; exit 1; }

# Every session runs, even after one fails, so the check lists all of them.
.PHONY: fill-timing
FILL_TIMING_SETUP_MIN ?= 0
fill-timing:
	@$(MAKE) --no-print-directory -k -j $(words $(FILL_TIMING_REPORTS)) $(FILL_TIMING_REPORTS); \
	status=$$?; $(PYTHON) scripts/check_fill_timing.py $(FILL_TIMING_REPORTS) --setup-min $(FILL_TIMING_SETUP_MIN) && test $$status -eq 0

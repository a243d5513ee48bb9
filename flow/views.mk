# the block's own port timing at each view corner, beside its Liberty model
MODEL_TIMING_DIR ?= $(B)/model_timing
MODEL_TIMING_THREADS ?= 4
MODEL_TIMING_MODES := func shift
MODEL_TIMING_TABLE := $(MODEL_TIMING_DIR)/timing_models.rst
MODEL_TIMING_BUILD ?= $(B)

$(MODEL_TIMING_DIR)/%.tsv: private THREADS = $(MODEL_TIMING_THREADS)

define port_timing
$(MODEL_TIMING_DIR)/$(1)_$(2).tsv: $(B)/6_final.odb $(V)/$(TOP)_$(1).spef flow/port_timing.tcl $(STAGE_COMMON) $(CONSTRAINTS)
	@mkdir -p $$(@D)
	CORNER=$(1) MODE=$(2) PORT_TIMING=$$@ $$(LAYOUT) $$(LAYOUT_LOG) $$(@D)/$(1)_$(2).log flow/port_timing.tcl > /dev/null \
	    || { tail -5 $$(@D)/$(1)_$(2).log; exit 1; }
endef
$(foreach c,$(VIEW_CORNERS),$(foreach m,$(MODEL_TIMING_MODES),$(eval $(call port_timing,$(c),$(m)))))

MODEL_TIMING_INPUTS := $(foreach c,$(VIEW_CORNERS),$(V)/$(TOP)_$(c).lib $(MODEL_TIMING_DIR)/$(c)_func.tsv $(MODEL_TIMING_DIR)/$(c)_shift.tsv)

$(MODEL_TIMING_TABLE): scripts/timing_model_table.py $(MODEL_TIMING_INPUTS)
	$(PYTHON) scripts/timing_model_table.py --build '$(MODEL_TIMING_BUILD)' --out $@ --ports $(MODEL_TIMING_DIR)/ports_over_limit.txt \
	    $(foreach c,$(VIEW_CORNERS),--corner $(c) $(V)/$(TOP)_$(c).lib $(MODEL_TIMING_DIR)/$(c)_func.tsv $(MODEL_TIMING_DIR)/$(c)_shift.tsv) \
	    || { rm -f $@; exit 1; }

.PHONY: timing-model-table release-manifest
timing-model-table: $(MODEL_TIMING_TABLE)

# Size and SHA-256 of every hand-off view. The views are not made here, so a
# missing one fails the target instead of being built behind it.
RELEASE_MANIFEST ?= $(V)/$(TOP)_manifest.txt
release-manifest:
	$(PYTHON) scripts/release_manifest.py --views $(V) --top $(TOP) --corners $(VIEW_CORNERS) --modes $(SDC_MODES) \
	    --out $(RELEASE_MANIFEST)

# Activ and metal fill, added to the streamed layout of the final database
FILL_THREADS ?= 6

$(B)/6_final_filled.gds: $(B)/6_final.gds flow/fill_gds.py
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) flow/fill_gds.py $< $@ --threads $(FILL_THREADS) \
	    > $(REPORT_DIR)/fill.log 2>&1 || { tail -20 $(REPORT_DIR)/fill.log; exit 1; }

# the hand-off layout is the filled one
$(V)/$(TOP).gds: $(B)/6_final_filled.gds
	@mkdir -p $(V)
	cp $< $@

.PHONY: fill
fill: $(B)/6_final_filled.gds

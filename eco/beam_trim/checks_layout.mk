# Release 2.2's own checks of the layout. They read the ECO's final database
# and views in place and never name a stage of the flow as a prerequisite:
# the ECO's database has a rule of its own in trim.mk, whose keys would start
# the ECO or the whole flow again in build/trim/flow.
TRIM_CHECKS_DIR := $(TRIM_DIR)/checks
TRIM_ADDED := $(TRIM_FLOW)/7_5_bist.added
TRIM_REROUTED := $(TRIM_FLOW)/7_5_bist.rerouted

# a view or report must be newer than the database that it was written from
trim_fresh = test -f $(1) && test $(1) -nt $(TRIM_FLOW)/6_final.odb \
  || { echo "$(1) is missing or older than $(TRIM_FLOW)/6_final.odb: make trim-views"; exit 1; }

# a session in release 2.1's flow settings, its temporary wires in the check's folder (BUILD_DIR)
TRIM_SESSION = FLOW_EXTRA="grade150/flow grade150lp/flow" $(LAYOUT) $(LAYOUT_LOG)

.PHONY: trim-abstract trim-layout-checks trim-clock-leaves trim-chains trim-fill-timing trim-gate-test-enable
.PHONY: trim-nets trim-picture trim-path-classes trim-layout-own-checks

# Abstract: pins and all but antenna data as release 2.1's, antenna data
# other only where the ECO routed the pin's net again. The comparison must
# fail on the abstract with one pin moved, and on one with the antenna data
# of a pin whose net was not routed again.
TRIM_ABSTRACT_DIR := $(TRIM_CHECKS_DIR)/abstract
TRIM_MOVED_PIN ?= pix_valid[0]
TRIM_ANTENNA_PIN ?= pix_data[0]
trim_compare_abstract = $(PYTHON) eco/beam_trim/compare_abstract.py $(G150LP_FLOW)/views/$(TOP).lef $(1) \
  --def $(TRIM_FLOW)/6_final.def --rerouted $(TRIM_REROUTED)

trim-abstract: $(TRIM_FLOW)/views/$(TOP).lef $(G150LP_FLOW)/views/$(TOP).lef $(TRIM_FLOW)/6_final.def $(TRIM_REROUTED)
	@$(call trim_fresh,$<)
	@mkdir -p $(TRIM_ABSTRACT_DIR)
	$(call trim_compare_abstract,$<) --report $(TRIM_ABSTRACT_DIR)/antenna.rpt
	@$(PYTHON) scripts/move_lef_pin.py $< $(TRIM_ABSTRACT_DIR)/moved_pin.lef '$(TRIM_MOVED_PIN)' west
	@if $(call trim_compare_abstract,$(TRIM_ABSTRACT_DIR)/moved_pin.lef) > $(TRIM_ABSTRACT_DIR)/moved_pin.rpt; then \
	    echo "the abstract comparison passed an abstract with $(TRIM_MOVED_PIN) moved"; exit 1; fi
	@grep -qF 'FAIL  pin $(TRIM_MOVED_PIN) differs' $(TRIM_ABSTRACT_DIR)/moved_pin.rpt \
	    || { cat $(TRIM_ABSTRACT_DIR)/moved_pin.rpt; echo "the abstract comparison failed, but not on $(TRIM_MOVED_PIN)"; exit 1; }
	@echo "the abstract comparison fails on $(TRIM_MOVED_PIN) moved to the west edge, as it must"
	@awk -v pin='$(TRIM_ANTENNA_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && !done && $$1 ~ /^ANTENNA/ && $$2 ~ /^[0-9.]+$$/ { $$2 = 2 * $$2; done = 1 } \
	    $$1 == "END" && $$2 == pin { inside = 0 } { print }' $< > $(TRIM_ABSTRACT_DIR)/antenna_changed.lef
	@if $(call trim_compare_abstract,$(TRIM_ABSTRACT_DIR)/antenna_changed.lef) > $(TRIM_ABSTRACT_DIR)/antenna_changed.rpt; then \
	    echo "the abstract comparison passed other antenna data on $(TRIM_ANTENNA_PIN)"; exit 1; fi
	@grep -qF 'FAIL  antenna data of $(TRIM_ANTENNA_PIN) differ' $(TRIM_ABSTRACT_DIR)/antenna_changed.rpt \
	    || { cat $(TRIM_ABSTRACT_DIR)/antenna_changed.rpt; echo "the abstract comparison failed, but not on $(TRIM_ANTENNA_PIN)"; exit 1; }
	@echo "the abstract comparison fails on other antenna data of $(TRIM_ANTENNA_PIN), whose net was not routed again, as it must"

# The flow's layout checks on the ECO's final DEF and database: utilization
# (reported, as for release 2.1), decap, spares and clocks. Every check runs
# even after one fails. The dry run must name the ECO's DEF in each of the
# four checks and not do so for release 2.1's folder, and the clock arrivals
# must hold BEAM_TRIM's registers.
TRIM_LAYOUT_CHECK_DIR := $(TRIM_CHECKS_DIR)/layout
trim_layout_defs = $(TRIM_RUN) -n layout-checks UTILIZATION_STAGE=6_final $(1) 2>/dev/null \
  | grep -E 'scripts/check_(utilization|decap|spares|clocks)\.py' | grep -cF ' $(TRIM_FLOW)/6_final.def '

trim-layout-checks: $(TRIM_FLOW)/6_final.def
	@test "$$($(call trim_layout_defs,))" = 4 || { echo "the layout checks do not all read $(TRIM_FLOW)/6_final.def"; exit 1; }
	@test "$$($(call trim_layout_defs,BUILD_DIR=$(G150LP_FLOW)))" = 0 \
	    || { echo "the reading test finds the ECO's DEF in release 2.1's checks"; exit 1; }
	@echo "the four layout checks read $(TRIM_FLOW)/6_final.def, and release 2.1's none"
	@rm -f $(TRIM_LAYOUT_CHECK_DIR)/clocks_*.tsv
	@$(TRIM_RUN) -k layout-checks UTILIZATION_STAGE=6_final; status=$$?; \
	for corner in slow typ fast; do \
	    grep -q '^u_reg_file\.u_beam_trim\.trim\[0\]\S*/CLK' $(TRIM_LAYOUT_CHECK_DIR)/clocks_$$corner.tsv \
	        || { echo "the $$corner clock arrivals hold no BEAM_TRIM register"; status=1; }; \
	done; exit $$status

# Every clock leaf that took a new sink or hangs on a new leaf buffer, and
# the byte gates' own leaves, against release 2.1's same leaf or the net
# above the new buffer, with sign-off's wires. The slew limit is sign-off's
# (150 ps at the typical corner), and the skew limit that of the clock check.
# The table must fail with a fanout limit of 6.
TRIM_LEAF_DIR := $(TRIM_CHECKS_DIR)/clock_leaves
TRIM_LEAF_THREADS ?= 2
TRIM_LEAF_TABLE = $(PYTHON) eco/beam_trim/clock_leaves.py table $(TRIM_LEAF_DIR)/leaves.tsv \
  --eco slow=$(TRIM_LEAF_DIR)/eco_slow.tsv typ=$(TRIM_LEAF_DIR)/eco_typ.tsv --release $(TRIM_LEAF_DIR)/release_slow.tsv

# session NAME_CORNER, database, constraints folder, leaf list
define trim_leaf_session
	CORNER=$(lastword $(subst _, ,$(1))) LEAF_DB=$(2) LEAF_LIST=$(4) LEAF_TABLE=$(TRIM_LEAF_DIR)/$(1).tsv BUILD_DIR=$(TRIM_LEAF_DIR) \
	    SDC_DIR=$(3) $(TRIM_SESSION) $(TRIM_LEAF_DIR)/$(1).log eco/beam_trim/clock_leaves.tcl > /dev/null \
	    || { tail -5 $(TRIM_LEAF_DIR)/$(1).log; exit 1; }
endef

trim-clock-leaves: private THREADS = $(TRIM_LEAF_THREADS)
trim-clock-leaves: $(TRIM_FLOW)/reports/insert.rpt $(TRIM_ADDED) $(TRIM_FLOW)/6_final.def
	@mkdir -p $(TRIM_LEAF_DIR)
	@rm -f $(TRIM_LEAF_DIR)/*.tsv
	$(PYTHON) eco/beam_trim/clock_leaves.py list $< $(TRIM_ADDED) --out $(TRIM_LEAF_DIR)/leaves.tsv \
	    --references $(TRIM_LEAF_DIR)/references.txt
	@cut -f1 $(TRIM_LEAF_DIR)/leaves.tsv > $(TRIM_LEAF_DIR)/eco_leaves.txt
	$(call trim_leaf_session,eco_slow,$(TRIM_FLOW)/6_final.odb,eco/beam_trim/constraints,$(TRIM_LEAF_DIR)/eco_leaves.txt)
	$(call trim_leaf_session,eco_typ,$(TRIM_FLOW)/6_final.odb,eco/beam_trim/constraints,$(TRIM_LEAF_DIR)/eco_leaves.txt)
	$(call trim_leaf_session,release_slow,$(G150LP_FLOW)/6_final.odb,grade150/constraints,$(TRIM_LEAF_DIR)/references.txt)
	@$(TRIM_LEAF_TABLE) --out $(TRIM_LEAF_DIR)/clock_leaves.rpt; status=$$?; \
	if $(TRIM_LEAF_TABLE) --max-fanout 6 --out $(TRIM_LEAF_DIR)/fanout_6.rpt > $(TRIM_LEAF_DIR)/fanout_6.log; then \
	    echo "the leaf table passed a fanout limit of 6"; exit 1; fi; \
	grep -qE '^FAIL  .*: fanout [78] over 6$$' $(TRIM_LEAF_DIR)/fanout_6.log \
	    || { echo "the leaf table failed on a fanout limit of 6, but on no leaf of 7 or 8"; exit 1; }; \
	echo "the leaf table fails on a fanout limit of 6, as it must"; exit $$status

# Scan chains of the final netlist: each within 850 flops, each new flop on
# a chain, no break; the check must fail with a limit of 400.
TRIM_CHAIN_DIR := $(TRIM_CHECKS_DIR)/chains
TRIM_CHAIN_LIMIT ?= 850
trim_chain_check = $(PYTHON) eco/beam_trim/check_chains.py $(TRIM_CHAIN_DIR)/trim.rpt --release $(TRIM_CHAIN_DIR)/release_2_1.rpt \
  --netlist $(TRIM_FLOW)/6_final.v --added $(TRIM_ADDED) --limit $(1)

trim-chains: $(TRIM_FLOW)/6_final.v $(G150LP_FLOW)/6_final.v $(TRIM_ADDED)
	@mkdir -p $(TRIM_CHAIN_DIR)
	@rm -f $(TRIM_CHAIN_DIR)/*.rpt
	-$(PYTHON) scripts/scan_chains.py $(G150LP_FLOW)/6_final.v --lef $(CHECK_LEFS) \
	    --lengths $(TRIM_CHAIN_DIR)/release_2_1.lengths --report $(TRIM_CHAIN_DIR)/release_2_1.rpt
	-$(PYTHON) scripts/scan_chains.py $(TRIM_FLOW)/6_final.v --lef $(CHECK_LEFS) \
	    --lengths $(TRIM_CHAIN_DIR)/trim.lengths --report $(TRIM_CHAIN_DIR)/trim.rpt
	@$(call trim_chain_check,$(TRIM_CHAIN_LIMIT)); status=$$?; \
	if $(call trim_chain_check,400) > $(TRIM_CHAIN_DIR)/limit_400.log; then \
	    echo "the chain check passed a limit of 400"; exit 1; fi; \
	grep -qE '^FAIL  chain [0-9]+: [0-9]+ flops, over 400$$' $(TRIM_CHAIN_DIR)/limit_400.log \
	    || { echo "the chain check failed with a limit of 400, but on no chain's length"; exit 1; }; \
	echo "the chain check fails with a limit of 400, as it must"; exit $$status

# The flow's timing with the GDS fill, each mode and corner, on the ECO's
# filled GDS. The flow's fill-timing target calls make again, which does not
# pass on the -o of TRIM_RUN and would build the ECO and its synthesis anew,
# so its reports are made here in one make, every session run again.
TRIM_FILL_TIMING_REPORTS := $(foreach m,$(FILL_TIMING_MODES),$(foreach c,$(FILL_TIMING_CORNERS),$(TRIM_FLOW)/reports/fill_timing_$(m)_$(c).rpt))
TRIM_FILL_TIMING_JOBS ?= 3

trim-fill-timing: $(TRIM_FLOW)/6_final_filled.gds
	@$(call trim_fresh,$<)
	@$(TRIM_RUN) -k -j $(TRIM_FILL_TIMING_JOBS) -W flow/fill_timing.tcl $(TRIM_FILL_TIMING_REPORTS); \
	status=$$?; $(PYTHON) scripts/check_fill_timing.py $(TRIM_FILL_TIMING_REPORTS) && test $$status -eq 0

# Every clock gate of the final netlist takes its test enable from
# test_mode, the four byte gates of BEAM_TRIM among them. The check must fail
# on the synthesized netlist, whose gates of synthesis have it tied low, and
# the byte gates' check on a copy with one byte gate's tied low.
TRIM_GATE_DIR := $(TRIM_CHECKS_DIR)/gate_test_enable
TRIM_NEW_GATES ?= 4
trim-gate-test-enable: $(TRIM_FLOW)/6_final.v $(TRIM_FLOW)/synth.v $(TRIM_ADDED)
	@mkdir -p $(TRIM_GATE_DIR)
	@status=0; \
	$(PYTHON) scripts/check_gate_test_enable.py $< --least 20 || status=1; \
	$(PYTHON) eco/beam_trim/new_gate_enables.py $< --added $(TRIM_ADDED) --count $(TRIM_NEW_GATES) || status=1; \
	if $(PYTHON) scripts/check_gate_test_enable.py $(TRIM_FLOW)/synth.v --least 20 > /dev/null; then \
	    echo "the test enable check passed the synthesized netlist"; exit 1; fi; \
	echo "the test enable check fails on the synthesized netlist, as it must"; \
	sed -e "/gen_byte\[0\]\.u_clock_gate\.u_cell /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/" $< > $(TRIM_GATE_DIR)/gate_tied.v; \
	if $(PYTHON) eco/beam_trim/new_gate_enables.py $(TRIM_GATE_DIR)/gate_tied.v --added $(TRIM_ADDED) --count $(TRIM_NEW_GATES) \
	    > $(TRIM_GATE_DIR)/gate_tied.log; then echo "the byte gates' check passed a gate tied low"; exit 1; fi; \
	grep -qF "gen_byte[0].u_clock_gate.u_cell takes its test enable from 1'b0" $(TRIM_GATE_DIR)/gate_tied.log \
	    || { echo "the byte gates' check failed, but not on byte 0 tied low"; exit 1; }; \
	echo "the byte gates' check fails on byte 0's gate tied low, as it must"; exit $$status

# Cells and nets of the final DEF against release 2.1's: the added cells are
# those of the ECO's list, no cell of release 2.1 is removed, moved or
# changed but fill cells, and the nets whose pins or wiring differ are those
# of the rerouted list. It must fail on lists with one name left out.
TRIM_NETS_DIR := $(TRIM_CHECKS_DIR)/nets
trim_layout_judge = $(PYTHON) eco/beam_trim/compare_layout.py judge $(TRIM_NETS_DIR)/difference.json --added $(1) --rerouted $(2) \
  --report $(3)

trim-nets: $(TRIM_FLOW)/6_final.def $(G150LP_FLOW)/6_final.def $(TRIM_ADDED) $(TRIM_REROUTED)
	@mkdir -p $(TRIM_NETS_DIR)
	$(PYTHON) eco/beam_trim/compare_layout.py diff $(G150LP_FLOW)/6_final.def $(TRIM_FLOW)/6_final.def \
	    --out $(TRIM_NETS_DIR)/difference.json
	@sed 1d $(TRIM_ADDED) > $(TRIM_NETS_DIR)/added_short.txt
	@$(PYTHON) -c 'import json, sys; changed = set(json.load(open(sys.argv[1]))["pins_differ"]); \
	    names = open(sys.argv[2]).read().split("\n"); drop = next(n for n in names if n.replace("\\", "") in changed); \
	    open(sys.argv[3], "w").write(drop + "\n" + "\n".join(n for n in names if n != drop))' \
	    $(TRIM_NETS_DIR)/difference.json $(TRIM_REROUTED) $(TRIM_NETS_DIR)/rerouted_dropped.txt
	@sed 1d $(TRIM_NETS_DIR)/rerouted_dropped.txt > $(TRIM_NETS_DIR)/rerouted_short.txt
	@$(call trim_layout_judge,$(TRIM_ADDED),$(TRIM_REROUTED),$(TRIM_NETS_DIR)/nets.rpt); status=$$?; \
	for kind in added rerouted; do \
	    if [ $$kind = added ]; then set -- $(TRIM_NETS_DIR)/added_short.txt $(TRIM_REROUTED) $(TRIM_ADDED); \
	    else set -- $(TRIM_ADDED) $(TRIM_NETS_DIR)/rerouted_short.txt $(TRIM_NETS_DIR)/rerouted_dropped.txt; fi; \
	    name=$$(head -1 $$3 | tr -d '\\'); \
	    if $(call trim_layout_judge,$$1,$$2,$(TRIM_NETS_DIR)/$${kind}_short.rpt) > /dev/null; then \
	        echo "the comparison passed a $$kind list without $$name"; exit 1; fi; \
	    grep -qF ": $$name differs but is not listed" $(TRIM_NETS_DIR)/$${kind}_short.rpt \
	        || { echo "the comparison failed on the $$kind list without $$name, but not on $$name"; exit 1; }; \
	done; \
	echo "the comparison fails on an added or rerouted list with one name left out, as it must"; exit $$status

# picture of the ECO for the documents, made from the two final DEFs
doc/eco_trim.png: $(G150LP_FLOW)/6_final.def $(TRIM_FLOW)/6_final.def $(TRIM_ADDED) $(TRIM_REROUTED) eco/beam_trim/trim_picture.py
	@mkdir -p $(TRIM_CHECKS_DIR)
	$(PYTHON) eco/beam_trim/trim_picture.py $(G150LP_FLOW)/6_final.def $(TRIM_FLOW)/6_final.def $(TRIM_ADDED) $(TRIM_REROUTED) \
	    $(TRIM_CHECKS_DIR)/eco_trim.png --lef $(CHECK_LEFS)
	convert $(TRIM_CHECKS_DIR)/eco_trim.png -colors 64 $@

trim-picture: doc/eco_trim.png

# Slack of the trim's path classes, setup and hold at the slow and fast
# corners: at the insertion stage on placement estimates, on the final
# database with sign-off's wires and, with TRIM_SIGNOFF_RUN, in a sign-off
# run's timing tables. Negative slack after routing fails, and the check
# must fail on a copy of the final list with one slack made negative.
TRIM_CLASS_DIR := $(TRIM_CHECKS_DIR)/path_classes
TRIM_CLASS_MODES ?= func bist
TRIM_CLASS_THREADS ?= 2
TRIM_SIGNOFF_RUN ?=
TRIM_CLASS_FINAL := $(foreach m,$(TRIM_CLASS_MODES),$(TRIM_CLASS_DIR)/final_$(m).tsv)
TRIM_CLASS_LISTS := $(foreach m,$(TRIM_CLASS_MODES),$(TRIM_CLASS_DIR)/insert_$(m).tsv) $(TRIM_CLASS_FINAL)

# session stage, database, wires
define trim_class_session
	@for mode in $(TRIM_CLASS_MODES); do \
	    MODE=$$mode CLASS_DB=$(2) CLASS_WIRES=$(3) CLASS_SLACK=$(TRIM_CLASS_DIR)/$(1)_$$mode.tsv BUILD_DIR=$(TRIM_CLASS_DIR) \
	        SDC_DIR=eco/beam_trim/constraints $(TRIM_SESSION) $(TRIM_CLASS_DIR)/$(1)_$$mode.log eco/beam_trim/path_classes.tcl > /dev/null \
	        || { tail -5 $(TRIM_CLASS_DIR)/$(1)_$$mode.log; exit 1; }; \
	done
endef

trim-path-classes: private THREADS = $(TRIM_CLASS_THREADS)
trim-path-classes: $(TRIM_FLOW)/6_final.def
	@test -f $(TRIM_FLOW)/7_1_insert.odb || { echo "missing $(TRIM_FLOW)/7_1_insert.odb"; exit 1; }
	@mkdir -p $(TRIM_CLASS_DIR)
	@rm -f $(TRIM_CLASS_DIR)/*.tsv
	$(call trim_class_session,insert,$(TRIM_FLOW)/7_1_insert.odb,placement)
	$(call trim_class_session,final,$(TRIM_FLOW)/6_final.odb,signoff)
	@$(PYTHON) eco/beam_trim/class_slack.py --flow $(TRIM_CLASS_LISTS) --judged $(TRIM_CLASS_FINAL) \
	    $(if $(TRIM_SIGNOFF_RUN),--signoff $(TRIM_SIGNOFF_RUN)) > $(TRIM_CLASS_DIR)/path_classes.rpt; \
	status=$$?; cat $(TRIM_CLASS_DIR)/path_classes.rpt; \
	first=$(firstword $(TRIM_CLASS_FINAL)); \
	sed '2s/\t[-0-9.]*$$/\t-0.100/' $$first > $(TRIM_CLASS_DIR)/negative.tsv; \
	if $(PYTHON) eco/beam_trim/class_slack.py --flow $(TRIM_CLASS_DIR)/negative.tsv --judged $(TRIM_CLASS_DIR)/negative.tsv \
	    > $(TRIM_CLASS_DIR)/negative.rpt; then echo "the class check passed a slack of -0.100 ns"; exit 1; fi; \
	grep -q '^FAIL  .* slack -0.100 ns$$' $(TRIM_CLASS_DIR)/negative.rpt \
	    || { echo "the class check failed on a slack of -0.100 ns, but not on that slack"; exit 1; }; \
	echo "the class check fails on a slack of -0.100 ns, as it must"; exit $$status

# the layout side of release 2.2's own checks; the picture is made apart, for the documents
TRIM_LAYOUT_CHECKS := trim-abstract trim-layout-checks trim-clock-leaves trim-chains trim-fill-timing trim-gate-test-enable \
  trim-nets trim-path-classes

trim-layout-own-checks:
	@failed=0; for check in $(TRIM_LAYOUT_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed"; \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; test $$failed -eq 0

EQUIV_DIR ?= build/equiv
EQUIV_SYNTH_NETLIST ?= $(B)/synth.v
EQUIV_LAYOUT_STAGE ?= 6_final
EQUIV_LAYOUT_NETLIST ?= $(B)/$(EQUIV_LAYOUT_STAGE).v
EQUIV_CLOCKS ?= core_clk strip_clk
EQUIV_SCAN_PORTS ?= scan_out
EQUIV_SCAN_HOLD ?= scan_en: 0
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_DEPS ?= $(B)/$(EQUIV_LAYOUT_STAGE).odb $(B)/synth.v

EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
EQUIV_STAGES = $(B)/synth_stages

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))

# reference, folder, extra options
define equiv_reference
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --threads $(EQUIV_THREADS) $(2) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(EQUIV_RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# job file, folder, keys that differ by netlist
define equiv_job
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e 's|^@KEYS@$$|$(2)|' \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  tools/equiv_job.yaml.in > $(1)/job.yaml
endef

# The checker refuses a path through a link, and build/ is one, so it runs in
# the resolved folder. Only exit 0 passes, and no answer (exit 2) fails like a
# difference.
define equiv_run
	@cd $$(realpath $(1)) && /usr/bin/time -f 'seconds %e' -o time.txt \
	  eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  sed -n 's/.*Verdict: //p' run.log; tail -1 time.txt; \
	  test $$status -eq 0 || { tail -5 run.log; echo "equivalence failed, exit $$status"; exit 1; }
endef

equiv-synth: $(EQUIV_SYNTH_NETLIST) $(B)/synth.v
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	$(call equiv_reference,$(EQUIV_DIR)/synth,)
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/synth/in/stages
	$(call equiv_job,$(EQUIV_DIR)/synth,no_guess: true)
	$(call equiv_run,$(EQUIV_DIR)/synth)

# The stitched chains drive the scan outputs, so these leave the reference and
# the copy of the netlist, and scan_en is held low to compare functional mode.
equiv: $(EQUIV_DEPS)
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in
	$(call equiv_reference,$(EQUIV_DIR)/layout,$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS)))
	EQUIV_LAYOUT_NETLIST=$(EQUIV_LAYOUT_NETLIST) EQUIV_NETLIST=$(EQUIV_DIR)/layout/in/net.v \
	  EQUIV_REMOVED_PORTS="$(EQUIV_SCAN_PORTS)" laypnr -exit -no_splash -threads $(EQUIV_THREADS) \
	  tools/equiv_netlist.tcl > $(EQUIV_DIR)/layout/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/layout/netlist.log; exit 1; }
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/layout/in/stages
	$(call equiv_job,$(EQUIV_DIR)/layout,constants: {$(EQUIV_SCAN_HOLD)})
	$(call equiv_run,$(EQUIV_DIR)/layout)

.PHONY: equiv equiv-synth

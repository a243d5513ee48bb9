SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_LOG = -log
export LAYOUT_HOOKS = tools/layout_hooks.tcl

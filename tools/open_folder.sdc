# read only to open a folder to the synthesizer (tools/synth.tcl)

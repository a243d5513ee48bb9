source flow/common.tcl
flow_settings views
set corner $env(CORNER)
read_stage 6_final $corner

# the layout stages' wire settings lower the via resistances, so the
# technology LEF's values are set again before extraction
set tech [ord::get_db_tech]
set lef [open $platform/lef/sg13g2_tech.lef]
set layer {}
set cuts 0
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer $name
    } elseif {$layer ne {} && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
        set cut [$tech findLayer $layer]
        if {[$cut getType] eq "CUT"} {
            $cut setResistance $ohms
            incr cuts
        }
        set layer {}
    }
}
close $lef
if {$cuts < 7} {
    error "only $cuts via resistances read from the technology LEF"
}

extract_parasitics -ext_model_file $view_rules
file mkdir $build/views
set spef $build/views/$env(TOP)_$corner.spef
write_spef $spef.nominal

# the corner's capacitance scale goes into the SPEF's capacitance unit
set scale [dict get $view_capacitance_scale $corner]
set nominal [open $spef.nominal]
set scaled [open $spef w]
while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
    }
    puts $scaled $line
}
close $nominal
close $scaled
file delete $spef.nominal

read_spef $spef
set ::timing_model 1
read_constraints func

write_timing_model -library_name $env(TOP)_$corner $build/views/$env(TOP)_$corner.lib

source flow/common.tcl
set stage $env(STAGE)
set out_path $env(CLASS_SLACK)
read_stage $stage slow
set_wire_values
if {[string match {3_*} $stage]} {
    read_sdc $::sdc_dir/$env(MODE).sdc
    estimate_parasitics -placement
} else {
    read_extracted_wires ${stage}_$env(MODE)_slow
    read_constraints $env(MODE)
}

# the power patch's new gates and held groups
set strip_gates {}
foreach net [get_nets -hierarchical {gen_beam*.u_strip_*.b_read}] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match */GATE [get_full_name $pin]]} {
            lappend strip_gates $pin
        }
    }
}
set groups [list \
    strip_capture_gates [get_pins $strip_gates] \
    mesh_capture_gates [get_pins -hierarchical {u_mesh_store.gen_sram*.u_sram.u_capture_gate.u_cell/GATE}] \
    dither_codes [get_pins -hierarchical {gen_beam*.u_beam.u_dither.code*/D}] \
    dither_residues [get_pins -hierarchical {gen_beam*.u_beam.u_dither.residue*/D}] \
    residue_words [get_pins -hierarchical {u_residue_store.word_select*/D u_residue_store.res_in*/D}]]

set out [open $out_path.new w]
puts $out "# $stage $env(MODE) slow: class, endpoints, worst setup slack (ns), its endpoint"
foreach {name pins} $groups {
    if {[llength $pins] == 0} {
        error "path_classes: no pins for $name"
    }
    set worst {}
    set at {}
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
            set at [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq {}} {
        error "path_classes: no timed path ends at $name"
    }
    puts $out [join [list $name [llength $pins] [format %.3f $worst] $at] "\t"]
}
close $out
file rename -force $out_path.new $out_path

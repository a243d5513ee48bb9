source flow/common.tcl
set mode $env(MODE)
set out_path $env(CLASS_SLACK)
read_libraries {slow fast}
read_db $env(CLASS_DB)
set_wire_values

# the insertion stage has no routes for the new nets, so every net is estimated
if {$env(CLASS_WIRES) eq "placement"} {
    read_constraints $mode
    estimate_parasitics -placement
} else {
    read_extracted_wires [file rootname [file tail $out_path]]
    read_constraints $mode
}

set adders [get_pins -hierarchical {gen_beam*.u_trim_word.*/* gen_beam*.u_trim_load.*/*}]
set groups [list \
    field [get_pins -hierarchical {u_reg_file.u_beam_trim.trim*/CLK}] {} \
    copy [get_pins -hierarchical {gen_beam*.u_trim_copy.trim*/CLK}] $adders \
    column [get_pins -hierarchical {gen_beam*.u_mesh_interp.column_new*/CLK gen_beam*.u_mesh_interp.column_old*/CLK}] $adders]

set out [open $out_path.new w]
puts $out "# [file tail $env(CLASS_DB)] $mode $env(CLASS_WIRES): group, corner, side, start, end, slack (ns)"
foreach {group from through} $groups {
    if {[llength $from] == 0 || ($through ne {} && [llength $through] == 0)} {
        error "path_classes: no pins for $group"
    }
    set options [expr {$through eq {} ? {} : [list -through $through]}]
    foreach corner {slow fast} {
        foreach side {max min} {
            foreach path [find_timing_paths -path_delay $side -from $from {*}$options -corner $corner \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                puts $out [join [list $group $corner $side [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]] "\t"]
            }
        }
    }
}
close $out
file rename -force $out_path.new $out_path

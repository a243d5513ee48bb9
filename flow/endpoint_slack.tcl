# Every endpoint's worst setup path (start, end, slack) of one stage, mode and
# corner, as tab-separated lines, for the slack of each path class.
# STAGE, MODE, CORNER, ENDPOINT_SLACK (output), SLACK_MAX (ns, paths above are left out)
source flow/common.tcl
set stage $env(STAGE)
set corner $env(CORNER)
read_stage $stage $corner
set sta_recovery_removal_checks_enabled 1
set_wire_values
if {[string match {[3]_*} $stage]} {
    read_sdc $::sdc_dir/$env(MODE).sdc
    estimate_parasitics -placement
} elseif {[string match {4_*} $stage]} {
    estimate_parasitics -placement
    read_constraints $env(MODE)
    estimate_parasitics -placement
} else {
    read_extracted_wires ${stage}_$env(MODE)_$corner
    read_constraints $env(MODE)
}
set out [open $env(ENDPOINT_SLACK) w]
puts $out "# stage $stage mode $env(MODE) corner $corner: start, end, setup slack (ns)"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $env(SLACK_MAX) -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%s\t%.3f" $start $end [get_property $path slack]]
    incr count
}
close $out
puts "endpoints: $count written"

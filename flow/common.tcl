set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)
set build $env(BUILD_DIR)
set extraction_rules $platform/rcx_patterns.rules
source $env(LAYOUT_HOOKS)

# A speed grade or derivative reads its own constraints (SDC_DIR) and may add
# settings and steps of its own (FLOW_EXTRA, one folder or several in order):
# flow/settings/NAME.tcl is read first, then each folder's settings/NAME.tcl,
# and a hook runs each folder's NAME.tcl where a stage calls it. Without
# either, every stage is the released one.
set sdc_dir [expr {[info exists env(SDC_DIR)] ? $env(SDC_DIR) : "constraints"}]
set flow_extra [expr {[info exists env(FLOW_EXTRA)] ? $env(FLOW_EXTRA) : {}}]
proc flow_settings {args} {
    foreach name $args {
        uplevel #0 [list source flow/settings/$name.tcl]
        foreach folder $::flow_extra {
            if {[file exists $folder/settings/$name.tcl]} {
                uplevel #0 [list source $folder/settings/$name.tcl]
            }
        }
    }
}
proc flow_hook {name} {
    foreach folder $::flow_extra {
        if {[file exists $folder/$name.tcl]} {
            uplevel #0 [list source $folder/$name.tcl]
        }
    }
}


# cell and SRAM views of each corner
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}
}

proc read_libraries {{corners slow}} {
    global platform sram env corner_views
    set ::loaded_corners $corners
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $env(MACROS) {
        read_lef $sram/lef/$macro.lef
    }
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        lassign [dict get $corner_views $corner] cells macros
        read_liberty {*}$option $platform/lib/sg13g2_stdcell_$cells.lib
        foreach macro $env(MACROS) {
            read_liberty {*}$option $sram/lib/${macro}_$macros.lib
        }
    }
}

proc read_stage {stage {corners slow}} {
    global build
    read_libraries $corners
    read_db $build/$stage.odb
}

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again behind the tree.
proc read_constraints {mode} {
    set ::clock_tree_built 1
    read_sdc $::sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Extracted wires reach timing only through a SPEF that is read back, once
# for each corner. Without it timing sees no wires at all.
proc read_extracted_wires {name} {
    global extraction_rules build
    if {[info exists ::signoff_wires] && $::signoff_wires} {
        foreach corner $::loaded_corners {
            set spef $build/${name}_$corner.spef
            write_signoff_wires $spef $corner
            if {[llength $::loaded_corners] > 1} {
                read_spef -corner $corner $spef
            } else {
                read_spef $spef
            }
            file delete $spef
        }
        return
    }
    set spef $build/$name.spef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    if {[llength $::loaded_corners] > 1} {
        foreach corner $::loaded_corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    file delete $spef
}

proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
}

# Wires as sign-off extracts them: the layout stages' wire settings lower the
# via resistances, so the technology LEF's values are set again, the kit's
# extraction rules are used (flow/settings/views.tcl), and the corner's
# capacitance scale goes into the SPEF's capacitance unit.
proc write_signoff_wires {spef corner} {
    global platform view_rules view_capacitance_scale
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
    write_spef $spef.nominal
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
}

# which extraction the layout stages time on (flow/settings/wires.tcl)
flow_settings wires views

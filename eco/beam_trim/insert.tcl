source flow/common.tcl
flow_settings floorplan
flow_settings cts
flow_settings route
flow_settings scan
set out $env(TRIM_OUT)
read_libraries {slow fast}
read_db $env(TRIM_BASE)/6_final.odb
source $out/patch.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $signal_bottom_layer-$signal_top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $env(REPORT_DIR)/insert.rpt w]

set old_status {}
foreach inst [$block getInsts] {
    dict set old_status $inst [$inst getPlacementStatus]
}
# release 2.1's own dont-touch nets (the reset tree) keep their mark
set held_before {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_before $net
    }
}
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# names as the database holds them, with the brackets of generate and bus names escaped
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "release 2.1 has no cell $name"
    }
    return $inst
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc load_count {net} {
    llength [$net getITerms]
}

# anchors: the old registers that each kept instance takes over or reads
set anchors {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set group [join [lrange [split $name .] 0 end-1] .]
    foreach {pin spec} [concat {*}$pins] {
        if {[lindex $spec 0] in {d q} && ![string match *u_sweep_seq* [lindex $spec 1]]} {
            dict lappend anchors $group [center [inst_of [lindex $spec 1]]]
        }
    }
}
# the copies sit with their adder
foreach group [dict keys $anchors] {
    set points [dict get $anchors $group]
    set x 0; set y 0
    foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
    dict set anchor $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
foreach group [dict keys $anchors] {
    if {[regsub {u_trim_load$} $group u_trim_copy copy]} {
        dict set anchor $copy [dict get $anchor $group]
    }
}
foreach cell $eco_cells {
    set group [join [lrange [split [lindex $cell 0] .] 0 end-1] .]
    if {![dict exists $anchor $group]} {
        # glue and the register follow the read data registers
        dict set anchor $group [dict get $anchor u_reg_file.u_beam_trim_read]
    }
}
dict for {group point} $anchor {
    puts $report "anchor $group [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]"
}

# The same signal after buffers: the net nearest to the new cells is taken,
# so that a source far away is not loaded with a long new wire.
proc buffered_copies {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[buffered_copies $output]
            }
        }
    }
    return $nets
}
proc nearest_copy {net point} {
    set best $net
    set best_distance 1e12
    foreach candidate [buffered_copies $net] {
        foreach iterm [$candidate getITerms] {
            set d [distance [center [$iterm getInst]] $point]
            if {$d < $best_distance} {
                set best_distance $d
                set best $candidate
            }
        }
    }
    return $best
}

# Clock leaves of a group: nets that clock the given registers, driven by a
# clock buffer (so that no gate of another field sits between), with room for
# new sinks under the fanout limit of 8, within 150 um. Sinks left over go on
# new leaf buffers that hang on the net above the nearest such leaf.
set new_clock_cells {}
proc assign_clock {group registers sinks point} {
    global block new_clock_cells report dbu touched
    set candidates {}
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        dict set candidates $net [distance [center [$driver getInst]] $point]
    }
    if {[dict size $candidates] == 0} {
        error "$group: no clock leaf driven by a buffer among its neighbours"
    }
    set ranked [lsort -real -stride 2 -index 1 $candidates]

    # BEAM_TRIM's byte gates add a stage of their own, so they hang one level
    # up, on the nets that drive the leaf buffers, to keep the register
    # clock's skew.
    if {$group eq "u_reg_file.u_beam_trim"} {
        set parents {}
        foreach {net d} $ranked {
            # two levels up where the tree has them, else one
            foreach level {2 1} {
                set above $net
                for {set step 0} {$step < $level} {incr step} {
                    set driver [$above getFirstOutput]
                    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                        set above {}
                        break
                    }
                    set above [[[$driver getInst] findITerm A] getNet]
                    if {$above eq "NULL"} {
                        set above {}
                        break
                    }
                }
                if {$above ne {} && [string match clknet* [$above getName]] && ![dict exists $parents $above]} {
                    dict set parents $above [expr {$d + (2 - $level) * 1e9}]
                }
            }
        }
        set parents [lsort -real -stride 2 -index 1 $parents]
        foreach {net d} $parents {
            set room [expr {8 - [load_count $net]}]
            if {$room <= 0 || [llength $sinks] == 0} continue
            set taken [lrange $sinks 0 [expr {$room - 1}]]
            set sinks [lrange $sinks $room end]
            foreach iterm $taken {
                connect_pin $iterm $net
            }
            dict set touched [$net getName] $net
            puts $report "clock $group: [llength $taken] gates on [$net getName] (now [load_count $net]), above the leaf buffers"
        }
    }

    foreach {net d} $ranked {
        if {[llength $sinks] == 0 || $d > 150 * $dbu} break
        set room [expr {8 - [load_count $net]}]
        if {$room <= 0} continue
        set taken [lrange $sinks 0 [expr {$room - 1}]]
        set sinks [lrange $sinks $room end]
        foreach iterm $taken {
            connect_pin $iterm $net
        }
        dict set touched [$net getName] $net
        puts $report "clock $group: [llength $taken] sinks on leaf [$net getName] (now [load_count $net], [format %.1f [expr {$d / double($dbu)}]] um from the anchor)"
    }
    set index 0
    while {[llength $sinks] > 0} {
        set placed 0
        foreach {net d} $ranked {
            set leaf_driver [[$net getFirstOutput] getInst]
            set parent [[$leaf_driver findITerm A] getNet]
            if {[load_count $parent] >= 8} continue
            set name "eco_trim_clock.[string map {. _ [ _ ] _} $group]_$index"
            set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
            set leaf [odb::dbNet_create $block "${name}_leaf"]
            $leaf setSigType CLOCK
            connect_pin [$buffer findITerm A] $parent
            [$buffer findITerm X] connect $leaf
            lassign $point x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend new_clock_cells $name
            dict set touched [$parent getName] $parent
            set taken [lrange $sinks 0 7]
            set sinks [lrange $sinks 8 end]
            foreach iterm $taken {
                $iterm connect $leaf
            }
            puts $report "clock $group: new leaf buffer $name ([[$leaf_driver getMaster] getName]) on [$parent getName] (now [load_count $parent] sinks) for [llength $taken] sinks"
            incr index
            set placed 1
            break
        }
        if {!$placed} {
            # every net above is full: the nearest leaf with room at any distance
            foreach {net d} $ranked {
                set room [expr {8 - [load_count $net]}]
                if {$room <= 0} continue
                set taken [lrange $sinks 0 [expr {$room - 1}]]
                set sinks [lrange $sinks $room end]
                foreach iterm $taken {
                    connect_pin $iterm $net
                }
                dict set touched [$net getName] $net
                puts $report "clock $group: [llength $taken] sinks on leaf [$net getName] (now [load_count $net], [format %.1f [expr {$d / double($dbu)}]] um from the anchor)"
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "$group: no leaf or net above a leaf has room"
        }
    }
}

proc registers_matching {pattern} {
    # brackets of generate names are literal
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# designed connections of each kept instance
set designed {}
proc group_registers {group} {
    if {[regexp {^(gen_beam\[\d\]\.u_beam)\.u_mesh_interp\.u_trim_copy$} $group -> beam]} {
        return [concat [registers_matching "$beam.u_mesh_interp.accumulator*"] [registers_matching "$beam.cycle*"]]
    }
    return [registers_matching "u_reg_file.u_axi_lite_slave.*"]
}
proc designed_net {kind group} {
    global designed anchor block
    if {[dict exists $designed $kind,$group]} {
        return [dict get $designed $kind,$group]
    }
    set point [dict get $anchor $group]
    if {[regexp {^(gen_beam\[\d\]\.u_beam)\.u_mesh_interp\.u_trim_copy$} $group -> beam]} {
        # beam registers that load in every cycle: no gate of synthesis before them
        set registers [concat [registers_matching "$beam.u_mesh_interp.accumulator*"] [registers_matching "$beam.cycle*"]]
        set reset_registers [registers_matching "$beam.u_mesh_interp.column_new*"]
    } elseif {$group in {u_reg_file.u_beam_trim u_reg_file.u_axi_lite_slave}} {
        set registers [registers_matching "u_reg_file.u_axi_lite_slave.*"]
        set reset_registers [registers_matching "u_reg_file.u_axi_lite_slave.write_data*"]
    } else {
        error "no designed connections for $group"
    }
    switch $kind {
        rst_n {
            set best {}
            foreach register $reset_registers {
                set candidate [[$register findITerm RESET_B] getNet]
                set score [expr {[distance [center $register] $point] + 20000 * [load_count $candidate]}]
                if {$best eq {} || $score < [lindex $best 1]} {
                    set best [list $candidate $score]
                }
            }
            set net [lindex $best 0]
        }
        test_mode {
            set best {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare* [$inst getName]]} continue
                set source [[$inst findITerm SCE] getNet]
                if {$source eq "NULL" || [string match *tie* [$source getName]]} continue
                set d [distance [center $inst] $point]
                if {$best eq {} || $d < [lindex $best 1]} {
                    set best [list [[$inst findITerm SCE] getNet] $d]
                }
            }
            set net [lindex $best 0]
        }
    }
    dict set designed $kind,$group $net
    return $net
}

# the patch: new nets by name, old ones by the register or port they come from
set new_nets {}
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block [escaped "eco_trim.$name"]]
    }
    dict get $new_nets $name
}
set touched {}
proc resolve {spec group} {
    global anchor touched block
    switch [lindex $spec 0] {
        new { return [new_net [lindex $spec 1]] }
        q {
            set net [[[inst_of [lindex $spec 1]] findITerm Q] getNet]
            set net [nearest_copy $net [dict get $anchor $group]]
        }
        d { set net [[[inst_of [lindex $spec 1]] findITerm D] getNet] }
        pin { set net [[[inst_of [lindex $spec 1]] findITerm [lindex $spec 2]] getNet] }
        port {
            set bterm [$block findBTerm [lindex $spec 1]]
            set net [$bterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                # An input that release 2.1 left unread gets an input buffer
                # beside its pin, as every other port has.
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [escaped [lindex $spec 1]]]
                    $bterm connect $net
                }
                set name "eco_trim_input.[string map {[ _ ] _} [lindex $spec 1]]"
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
                set buffered [odb::dbNet_create $block "${name}_out"]
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $buffered
                set box [$bterm getBBox]
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
                lappend ::created $buffer
                dict set touched [$net getName] $net
                dict set ::port_buffers [lindex $spec 1] $buffered
                return $buffered
            }
            if {[dict exists $::port_buffers [lindex $spec 1]]} {
                return [dict get $::port_buffers [lindex $spec 1]]
            }
        }
        designed { set net [designed_net [lindex $spec 1] [lindex $spec 2]] }
        clock { return NULL }
        default { error "no net for $spec" }
    }
    dict set touched [$net getName] $net
    return $net
}

set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set created {}
set port_buffers {}
set clock_sinks {}
set reset_sinks {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set group [join [lrange [split $name .] 0 end-1] .]
    # registers go in as the scan flop that the layout uses
    set is_register [regexp $plain_flop $master]
    set cell_master [expr {$is_register ? $scan_master : [$db findMaster $master]}]
    if {$cell_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $cell_master [escaped $name]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "cell $name could not be made"
    }
    foreach {pin spec} [concat {*}$pins] {
        if {[$inst findITerm $pin] in {NULL {}}} {
            error "$name ([$cell_master getName]) has no pin $pin"
        }
        if {[lrange $spec 0 1] eq {designed clk}} {
            dict lappend clock_sinks [lindex $spec 2] [$inst findITerm $pin]
            continue
        }
        if {[lrange $spec 0 1] eq {designed rst_n}} {
            dict lappend reset_sinks [lindex $spec 2] [$inst findITerm $pin]
            continue
        }
        if {[catch {connect_pin [$inst findITerm $pin] [resolve $spec $group]} message]} {
            puts "$name $pin $spec: $::errorInfo"
            error $message
        }
    }
    lassign [dict get $anchor $group] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend created $inst
    if {$is_register} {
        dict lappend scan_groups $group $inst
    }
}

# Resets: the reset nets of the group's neighbours, up to the fanout limit
# of 8, and a new reset buffer on the nearest one with room for more.
proc reset_registers {group} {
    if {[regexp {^(gen_beam\[\d\]\.u_beam)\.u_mesh_interp\.u_trim_copy$} $group -> beam]} {
        return [registers_matching "$beam.u_mesh_interp.*"]
    }
    return [registers_matching "u_reg_file.u_axi_lite_slave.*"]
}
proc assign_reset {group registers sinks point} {
    global block report touched dbu created
    set candidates {}
    foreach register $registers {
        set net [[$register findITerm RESET_B] getNet]
        if {$net eq "NULL" || [dict exists $candidates $net]} continue
        dict set candidates $net [distance [center $register] $point]
    }
    set ranked [lsort -real -stride 2 -index 1 $candidates]
    foreach {net d} $ranked {
        if {[llength $sinks] == 0 || $d > 150 * $dbu} break
        set room [expr {8 - [load_count $net]}]
        if {$room <= 0} continue
        set taken [lrange $sinks 0 [expr {$room - 1}]]
        set sinks [lrange $sinks $room end]
        foreach iterm $taken {
            connect_pin $iterm $net
        }
        dict set touched [$net getName] $net
        puts $report "reset $group: [llength $taken] pins on [$net getName] (now [load_count $net])"
    }
    set index 0
    while {[llength $sinks] > 0} {
        # the nearest reset net with room, or the net above the nearest full ones
        set source {}
        set level [lmap {net d} $ranked {set net}]
        for {set depth 0} {$depth < 4 && $source eq {}} {incr depth} {
            set above {}
            foreach net $level {
                if {[load_count $net] < 8} {
                    set source $net
                    break
                }
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
                    set input [[[$driver getInst] findITerm A] getNet]
                    if {$input ne "NULL" && [lsearch -exact $above $input] < 0} {
                        lappend above $input
                    }
                }
            }
            set level $above
        }
        if {$source eq {}} {
            error "$group: no reset net with room for a new reset buffer"
        }
        set name "eco_trim_reset.[string map {. _ [ _ ] _} $group]_$index"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
        set output [odb::dbNet_create $block "${name}_out"]
        connect_pin [$buffer findITerm A] $source
        [$buffer findITerm X] connect $output
        lassign $point x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend created $buffer
        dict set touched [$source getName] $source
        set taken [lrange $sinks 0 7]
        set sinks [lrange $sinks 8 end]
        foreach iterm $taken {
            $iterm connect $output
        }
        puts $report "reset $group: new reset buffer $name on [$source getName] for [llength $taken] pins"
        incr index
    }
}
dict for {group sinks} $reset_sinks {
    assign_reset $group [reset_registers $group] $sinks [dict get $anchor $group]
}

dict for {group sinks} $clock_sinks {
    if {[catch {assign_clock $group [group_registers $group] $sinks [dict get $anchor $group]} message]} {
        puts $::errorInfo
        error $message
    }
}

# Each new clock gate drives its registers through a leaf buffer, as the
# tree builder gives every gate of release 2.1, since the gate alone puts a
# slow edge on eight clock pins.
foreach inst $created {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set name "eco_trim_clock.[string map {. _ [ _ ] _ \\ {}} [$inst getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set leaf [odb::dbNet_create $block "${name}_leaf"]
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $leaf
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    $gated setSigType CLOCK
    $leaf setSigType CLOCK
    lassign [center $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_clock_cells $name
}

# each taken-over D input now loads from the patch
foreach item $eco_reconnect {
    lassign $item flop pin name
    set iterm [[inst_of $flop] findITerm $pin]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [new_net $name]
}

# A register output whose loads lead both to the old logic and to the
# trimmed logic is split: each load goes by the registers that it reaches.
proc forward_registers {iterm} {
    set found {}
    set visited {}
    set queue [list [$iterm getInst]]
    while {[llength $queue] > 0 && [dict size $visited] < 5000} {
        set queue [lassign $queue inst]
        if {[dict exists $visited $inst]} continue
        dict set visited $inst 1
        # a clock gate's enable counts for the registers behind it
        set is_gate [string match sg13g2_slgcp* [[$inst getMaster] getName]]
        if {!$is_gate && ([$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock])} {
            dict set found [string map {\\ {}} [$inst getName]] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue [$load getInst]
                }
            }
        }
    }
    dict keys $found
}
proc split_loads {net new target} {
    global touched report
    set moved 0
    foreach load [$net getITerms] {
        # the patch's own cells read the old net
        if {![$load isInputSignal] || [lsearch -exact $::created [$load getInst]] >= 0} continue
        # scan inputs stay on their chain
        if {[[$load getMTerm] getName] in {SCD SCE}} continue
        set registers [forward_registers $load]
        set inside 0
        set outside 0
        foreach register $registers {
            if {[string match [string map {[ \\[ ] \\]} $target] $register]} { incr inside } else { incr outside }
        }
        if {$inside == 0} continue
        if {$outside == 0} {
            $load disconnect
            connect_pin $load $new
            incr moved
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            set output [[$inst findITerm X] getNet]
            dict set touched [$output getName] $output
            incr moved [split_loads $output $new $target]
            continue
        }
        # behind an inverter the trimmed loads take a new inverter of their own
        if {[string match sg13g2_inv_* [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            dict set touched [$output getName] $output
            set name "eco_trim_split.[string map {\\ {}} [$inst getName]]"
            set inverter [odb::dbInst_create $::block $master [escaped $name]]
            set inverted [odb::dbNet_create $::block [escaped "${name}_out"]]
            [$inverter findITerm A] connect $new
            [$inverter findITerm Y] connect $inverted
            lassign [center $inst] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            lappend ::created $inverter
            incr moved [split_loads $output $inverted $target]
            continue
        }
        error "[$inst getName] on [$net getName] leads to $target and elsewhere"
    }
    return $moved
}
foreach item $eco_remap {
    lassign $item flop pin name target
    set net [[[inst_of $flop] findITerm $pin] getNet]
    dict set touched [$net getName] $net
    set moved [split_loads $net [new_net $name] $target]
    puts $report "remap $flop: $moved loads to $name"
    if {$moved == 0} {
        error "no load of $flop leads to $target"
    }
}

# New registers join the chain of their neighbours: after the nearest old
# scan flop of the same clock, in order of distance, and the flop that
# followed it takes the last new one.
dict for {group flops} $scan_groups {
    set point [dict get $anchor $group]
    set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
    set best {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $scan_flop || [lsearch -exact $created $inst] >= 0} continue
        if {[string match *u_trim* [$inst getName]] || [string match *u_beam_trim* [$inst getName]]} continue
        if {[string match *.meta_q* [$inst getName]]} continue
        set d [distance [center $inst] $point]
        if {$best eq {} || $d < [lindex $best 1]} {
            set best [list $inst $d]
        }
    }
    set previous [lindex $best 0]

    # The next link of the chain: the SCD pin or scan port that the old flop
    # reaches through buffers. The new flops go just before it, so the hold
    # buffers of the old link stay in front of them.
    set next {}
    set queue [list [[$previous findITerm Q] getNet]]
    set visited {}
    while {[llength $queue] > 0 && $next eq {}} {
        set queue [lassign $queue net]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $previous} {
                set next [list iterm $iterm]
                break
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$next eq {} && [llength [$net getBTerms]] > 0} {
            set next [list bterm [lindex [$net getBTerms] 0]]
        }
    }
    if {$next eq {}} {
        error "$group: the chain after [$previous getName] leads to no scan input"
    }
    lassign $next kind pin
    set chain_net [$pin getNet]
    dict set touched [$chain_net getName] $chain_net
    foreach flop $flops {
        connect_pin [$flop findITerm SCE] [[$previous findITerm SCE] getNet]
        dict set touched [[$previous findITerm SCE] getNet] [[$previous findITerm SCE] getNet]
        connect_pin [$flop findITerm SCD] $chain_net
        set chain_net [[$flop findITerm Q] getNet]
    }
    $pin disconnect
    if {$kind eq "iterm"} {
        connect_pin $pin $chain_net
    } else {
        $pin connect $chain_net
    }
    puts $report "scan $group: [llength $flops] flops after [$previous getName]"
}

foreach name $new_clock_cells {
    lappend created [$block findInst $name]
}
puts $report "cells added by the patch: [llength $created]"
puts $report "old nets with changed pins: [dict size $touched]"

# Each new cell starts at the mean place of the cells that it connects to,
# a few rounds over, so that the patch sits between its sources and loads
# rather than at one anchor.
set is_new {}
foreach inst $created {
    dict set is_new $inst 1
}
# BEAM_TRIM's flops stay with their byte gates at the register file, so that
# the gated clocks stay short; their long outputs get repeaters instead.
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        if {[string match {u_reg_file.u_beam_trim.*} [string map {\\ {}} [$inst getName]]]} continue
        if {[string match eco_trim_input* [$inst getName]]} continue
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                lassign [center $neighbour] nx ny
                set x [expr {$x + $nx}]
                set y [expr {$y + $ny}]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        }
    }
}

# new clock leaf buffers and reset buffers sit in the middle of their sinks
foreach inst $created {
    if {![string match eco_trim_clock* [$inst getName]] && ![string match eco_trim_reset* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [center [$iterm getInst]] nx ny
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
    }
    if {$count > 0} {
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    }
}

# New cells go where the fill cells stood, next to their loads, with every
# other cell held in place. The metal fill goes too and is drawn again.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
        odb::dbInst_destroy $inst
    }
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement

# every cell and net of release 2.1 stays as it is; repairs act on the new ones
set old_nets [$block getNets]
foreach inst [$block getInsts] {
    if {[dict exists $old_status $inst]} {
        $inst setDoNotTouch 1
    }
}
foreach net $old_nets {
    if {![string match eco_trim* [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set_wire_values
estimate_parasitics -placement
read_constraints func
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement

foreach inst [$block getInsts] {
    if {[dict exists $old_status $inst]} {
        $inst setPlacementStatus [dict get $old_status $inst]
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach net $held_before {
    $net setDoNotTouch 1
}

# added cells and the nets routed again
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $old_status $inst]} {
        lappend added [$inst getName]
    }
}
set file [open $out/7_2_route.added w]
puts $file [join [lsort $added] \n]
close $file
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || [string match eco_* $name]} {
        lappend rerouted $name
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $old_status $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend rerouted [$net getName]
        }
    }
}
set rerouted [lsort -unique $rerouted]
set file [open $out/7_2_route.rerouted w]
puts $file [join $rerouted \n]
close $file
puts $report "cells added in all: [llength $added]"
puts $report "nets routed again: [llength $rerouted]"
close $report

# the nets whose pins changed lose their wires, and the router's first passes run again
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $env(REPORT_DIR)/trim_congestion.rpt
write_db $out/7_1_insert.odb
detailed_route -output_drc $env(REPORT_DIR)/trim_route_drc.rpt -verbose 1
check_antennas
write_db $out/7_2_route.odb

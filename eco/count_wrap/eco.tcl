source flow/common.tcl
read_libraries slow
read_db $build/6_final.odb
source $env(ECO_TAPS)

set block [ord::get_db_block]
set out $env(ECO_OUT)
set changed [dict create]

# spares
proc free_spares {master} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            lappend names [$inst getName]
        }
    }
    return $names
}

set spare_masters {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 mux sg13g2_mux2_1 flop sg13g2_dfrbp_1}
foreach {kind master} $spare_masters {
    set spares($kind) [free_spares $master]
}

proc place_of {inst} {
    lassign [$inst getOrigin] x y
    return [list $x $y]
}

# the free spare of a kind nearest to a point
proc take_spare {kind point} {
    global spares block
    if {[llength $spares($kind)] == 0} {
        error "no free spare of kind $kind"
    }
    lassign $point target_x target_y
    set ranked {}
    foreach name $spares($kind) {
        lassign [place_of [$block findInst $name]] x y
        lappend ranked [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $name]
    }
    set name [lindex [lsort -integer -index 0 [lsort -index 1 $ranked]] 0 1]
    set spares($kind) [lsearch -all -inline -not -exact $spares($kind) $name]
    return $name
}

# the cells that drive the given nets, where they exist yet
proc drivers_of {nets} {
    set places {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend places [place_of [$iterm getInst]]
            }
        }
    }
    return $places
}

proc middle {places} {
    global eco_centre
    if {[llength $places] == 0} {
        return $eco_centre
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

proc note_changed {net} {
    global changed
    if {$net ne "NULL"} {
        dict set changed [$net getName] 1
    }
}

proc signal_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# a tap is a net, or an unused pin that gets a net of its own
proc tap_net {role} {
    global eco_tap block
    set tap $eco_tap($role)
    if {[llength $tap] == 2} {
        lassign $tap inst_name pin
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            set net [signal_net eco_count_wrap_$role]
            $iterm connect $net
            note_changed $net
        }
        return [$iterm getNet]
    }
    set net [$block findNet $tap]
    if {$net eq "NULL"} {
        error "tap $role: no net $tap"
    }
    return $net
}

# connecting a pin takes it off its tie or old net
proc attach {inst_name pin net} {
    global block
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach held [list $old $net] {
        if {$held ne "NULL"} {
            $held setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        note_changed $old
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    note_changed $net
    puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

proc source_net {source} {
    if {[string match =* $source]} {
        return [signal_net eco_count_wrap_[string range $source 1 end]]
    }
    return [tap_net $source]
}

# The gates of the patch, in the order taken. Inputs name a tap, or with =
# the output of another gate. Each gate takes the free spare nearest to the
# cells that drive its inputs, and the flop the one nearest to the registers
# that it feeds, because the taps are weak gates (a nor4_1, a nor2_1) whose
# slew grows past the limit on a long wire. The read decode, whose taps are
# the weakest, chooses first. The first multiplexer's A1 stays
# on its tie, as the 0 that a rising RUN loads.
set gates {
    nand read_select_n        {A read_address_1_and_89_zero B read_address_27_zero}
    nand clear_address_low_n  {A execute_write B write_address_low_01}
    nand clear_address_mid_n  {A write_address_23_zero B write_address_47_zero}
    nand clear_address_high_n {A write_address_8_inverted B write_address_9_inverted}
    nor  clear_address        {A =clear_address_low_n B =clear_address_mid_n}
    nor  clear_data           {A =clear_address_high_n B write_data_9_inverted}
    nand clear_n              {A =clear_address B =clear_data}
    nand wrap_n               {A count_15 B count_15_next_inverted}
    flop flag                 {D =flag_d CLK clock RESET_B reset}
    nand hold_n               {A =flag B =clear_n}
    nand set                  {A =hold_n B =wrap_n}
    mux  next                 {S run_rise A0 =set}
    mux  flag_d               {S scan_enable A0 =next A1 scan_previous}
    nor  read_flag            {A =read_select_n B =flag_n}
    nor  register_data_9_n    {A register_data_9 B =read_flag}
    inv  register_data_9_new  {A =register_data_9_n}
}
set output_pin {nand Y nor Y inv Y mux X flop Q}
set flop_sinks [list [lindex $eco_scan_next 0] [lindex $eco_read_load 0]]

set report [open $out/eco_cells.txt w]
puts $report "# spare cells taken by eco/count_wrap/eco.tcl, each nearest to the cells that drive its inputs"
puts $report "cell,master,x_um,y_um,output"
foreach {kind name inputs} $gates {
    set input_nets {}
    foreach {pin source} $inputs {
        lappend input_nets [source_net $source]
    }
    if {$kind eq "flop"} {
        set places {}
        foreach sink $flop_sinks {
            lappend places [place_of [$block findInst $sink]]
        }
    } else {
        set places [drivers_of $input_nets]
    }
    set inst_name [take_spare $kind [middle $places]]
    set inst [$block findInst $inst_name]
    attach $inst_name [dict get $output_pin $kind] [signal_net eco_count_wrap_$name]
    if {$kind eq "flop"} {
        attach $inst_name Q_N [signal_net eco_count_wrap_flag_n]
    }
    foreach {pin source} $inputs net $input_nets {
        attach $inst_name $pin $net
    }
    lassign [place_of $inst] x y
    puts $report [format "%s,%s,%.2f,%.2f,eco_count_wrap_%s" $inst_name [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name]
}
close $report

# the flag joins the read data and the scan chain
attach {*}$eco_read_load [signal_net eco_count_wrap_register_data_9_new]
attach {*}$eco_scan_next [signal_net eco_count_wrap_flag]

# Every net that gained or lost a pin loses its wires and is routed again;
# the list records the layers that each one used.
set listing [open $out/eco_nets.txt w]
puts $listing "# nets routed again by the count-wrap ECO, with the layers of their old wires"
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layer [[$shape getTechVia] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            dict set layers $layer 1
        }
        odb::dbWire_destroy $wire
    }
    puts $listing "$name [lsort [dict keys $layers]]"
}
close $listing

# Metal fill on the layers that the ECO routes is taken out here and
# made again after routing; fill above them stays.
set cleared 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {Metal1 Metal2 Metal3}} {
        odb::dbFill_destroy $fill
        incr cleared
    }
}
puts "eco: [dict size $changed] nets to route, $cleared fill shapes taken off Metal1 to Metal3"

write_db $out/eco_edit.odb
write_def $out/eco_edit.def

source flow/common.tcl
flow_settings scan
read_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

# The strip domain's flops form the last chain alone, so that no chain joins
# two asynchronous clocks through a scan input in functional mode.
read_sdc $::sdc_dir/func.sdc
set strip_names {}
foreach cell [all_registers -clock strip_clk -cells] {
    dict set strip_names [get_full_name $cell] 1
}

# A flop that launches a generated clock, such as a divider, passes its scan
# output to a flop of that clock at the clock's own edge, so hold misses by the
# clock tree's latency behind it. Such flops end their chain, on a scan_out port.
set clock_source_names {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_property $clock sources] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            dict set clock_source_names [get_full_name [get_cells -of_objects $start]] 1
        }
    }
}
set core_flops {}
set strip_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $strip_names [string map {\\ {}} [$inst getName]]]} {
        lappend strip_flops $flop
    } else {
        lappend core_flops $flop
    }
}
set length [expr {int(ceil([llength $core_flops] / double($chain_count - 1)))}]
puts "scan: [llength $core_flops] flops in [expr {$chain_count - 1}] chains of at most $length, [llength $strip_flops] strip flops in one"
foreach count [list $length [llength $strip_flops]] {
    if {$count > $scan_chain_limit} {
        error "a chain of $count flops exceeds $scan_chain_limit: raise SCAN_CHAINS"
    }
}

# order the flops in a serpentine through bands of the die
proc serpentine {flops} {
    global scan_band dbu
    set band [expr {round($scan_band * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}
set chains {}
set order [serpentine $core_flops]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [serpentine $strip_flops]

proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc first_stage {inst} {
    global sync_first_stage
    regexp -- $sync_first_stage [string map {\\ {}} [$inst getName]]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    foreach inst $members {
        if {[dict exists $clock_source_names [string map {\\ {}} [$inst getName]]]} {
            set index [lsearch -exact $members $inst]
            set members [concat [lreplace $members $index $index] [list $inst]]
        }
    }

    # A chain must not end on a synchronizer's first stage, whose output may
    # feed only the second stage: the last other flop moves to the end.
    if {[first_stage [lindex $members end]]} {
        for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
            if {![first_stage [lindex $members $index]]} break
        }
        set moved [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $moved]]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # scan_out is tied low in the netlist until here
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set iterms [$tied getITerms]
        if {[llength $iterms] == 1 && [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $iterms 0] getInst]
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $output connect $net
}

write_stage 3_2_stitch

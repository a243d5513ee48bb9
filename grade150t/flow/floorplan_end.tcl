# Synthesis ties the test enable of the gates that it inserts low, so scan
# shift would stop at every closed gate. Each one is tied to test_mode here,
# as the RTL's own gates are.
set block [ord::get_db_block]
set test_mode [$block findNet test_mode]
set tied 0
set loose_ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $test_mode} continue
    $enable disconnect
    $enable connect $test_mode
    incr tied
    if {[lsearch -exact $loose_ties $net] < 0} {
        lappend loose_ties $net
    }
}

# the tie cells that fed only those pins go with them
set removed 0
foreach net $loose_ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "clock gates: $tied test enables tied to test_mode, $removed tie cells removed"

# Synthesis splits an enable into gates of eight registers. Gates that share
# their clock and enable become one, and the tree builder puts a tree behind
# it, so that only one clock pin per enable toggles in every cycle.
set kept [dict create]
set merged 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match clockgate* [$inst getName]]} continue
    set key [list [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm GATE] getNet] getName]]
    if {![dict exists $kept $key]} {
        dict set kept $key [[$inst findITerm GCLK] getNet]
        continue
    }
    set target [dict get $kept $key]
    set output [[$inst findITerm GCLK] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $target
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr merged
}
puts "clock gates: $merged merged into [dict size $kept] gates, one for each enable"

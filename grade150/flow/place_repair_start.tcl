# The core reset's release reaches about 6,800 reset pins. Left to repair it
# becomes a chain of some 35 buffers, whose recovery slack the shorter period
# does not cover, and repair splits any long net ahead of reset pins into short
# pieces again. So the release is built here as a tree grouped by place, eight
# loads a buffer at the two lowest levels and four above, where the nets are
# long, and repair leaves the tree alone.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reset_fanouts {8 8 4 4 4 4 4 4}
set reset_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}

proc is_buffer {inst} {
    regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the test-mode mux behind the reset register, past any buffers
set register [$block findInst {u_core_reset_ctrl.reset_q_n$_SDFF_PP1_}]
if {$register eq "NULL"} {
    error "reset tree: no reset register u_core_reset_ctrl.reset_q_n"
}
set root NULL
set net [output_net $register]
while {$root eq "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $register} {
            continue
        }
        if {[is_buffer $inst]} {
            set next [output_net $inst]
        } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            set root $inst
        }
    }
    if {$root eq "NULL"} {
        if {$next eq "NULL"} {
            error "reset tree: no test-mode mux after the reset register"
        }
        set net $next
    }
}
set root_net [output_net $root]

# every load behind the mux, through the buffers that synthesis put there
set sinks {}
set old_buffers {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            lappend pending [output_net $inst]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach buffer $old_buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach iterm $sinks {
    $iterm disconnect
}

# groups of at most eight by halving the longer side, full groups first
proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc groups {items reset_fanout} {
    set count [llength $items]
    if {$count <= $reset_fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {$reset_fanout * int(ceil($count / (2.0 * $reset_fanout)))}]
    concat [groups [lrange $sorted 0 [expr {$half - 1}]] $reset_fanout] [groups [lrange $sorted $half end] $reset_fanout]
}

# the root buffer sits at the mux
set items [lmap iterm $sinks {concat [list $iterm] [centre $iterm]}]
set level 0
set made 0
set tree {}
while {[llength $items] > 1} {
    set master [$db findMaster [lindex $reset_buffers $level]]
    set next {}
    set index 0
    foreach group [groups $items [lindex $reset_fanouts $level]] {
        set name "reset_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach item $group {
            [lindex $item 0] connect $net
            incr x [lindex $item 1]
            incr y [lindex $item 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        lappend tree $buffer $net
        incr index
        incr made
    }
    set items $next
    incr level
}
set master [$db findMaster sg13g2_buf_16]
set buffer [odb::dbInst_create $block $master reset_tree_root]
set net [odb::dbNet_create $block reset_tree_root_net]
[$buffer findITerm X] connect $net
[lindex $items 0 0] connect $net
[$buffer findITerm A] connect $root_net
$buffer setLocation [[$root getBBox] xMin] [[$root getBBox] yMin]
$buffer setPlacementStatus PLACED
lappend tree $buffer $net $root_net
foreach object $tree {
    $object setDoNotTouch 1
}
puts "reset tree: [llength $sinks] loads, [llength $old_buffers] buffers removed, [expr {$made + 1}] buffers in [expr {$level + 1}] levels under [$root getName]"
global_connect

source [file dirname [info script]]/lib/read_registers.tcl
hold_read_registers 1

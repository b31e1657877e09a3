# Scan chain order by clock tree

# The chains stitched by location before the tree link flip-flops on different leaves, and each
# such link misses hold by the skew between its leaves. Behind the tree the flip-flops are
# stitched again in the tree's own order, so that most links join two sinks of one leaf.

set block [ord::get_db_block]

source [file dirname [info script]]/scan_common.tcl

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Order the scan flip-flops that a clock net reaches, leaf by leaf, depth first.
proc tree_order {net} {
    set flops {}
    set stages {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stages [list [$output getNet] [centre_x $inst] [centre_y $inst]]
                }
            }
        }
    }
    set ordered [nearest_chain $flops]
    foreach stage [lsort -integer -index 1 [lsort -integer -index 2 $stages]] {
        lappend ordered {*}[tree_order [lindex $stage 0]]
    }
    return $ordered
}

# Chain the sinks of one leaf from west to east, each to its nearest free neighbour.
proc nearest_chain {flops} {
    if {[llength $flops] == 0} { return {} }
    set left [lsort -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $flops]
    set ordered [list [lindex $left 0]]
    set left [lrange $left 1 end]
    while {[llength $left] > 0} {
        set last [lindex $ordered end]
        set best 0
        set best_distance -1
        set index 0
        foreach inst $left {
            set distance [expr {abs([centre_x $inst] - [centre_x $last]) + abs([centre_y $inst] - [centre_y $last])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lappend ordered [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $ordered
}

# order each clock domain along its tree
set ring_order [tree_order [[$block findBTerm ring_clk] getNet]]
set core_order [tree_order [[$block findBTerm core_clk] getNet]]
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count }
}
if {[llength $ring_order] + [llength $core_order] != $flop_count} {
    error "the clock trees reach [expr {[llength $ring_order] + [llength $core_order]}] of $flop_count scan flip-flops"
}

# Keep each synchronizer's first stage directly ahead of its second stage, so that no chain ends
# on a first stage.
proc pair_synchronizers {order} {
    set by_name {}
    foreach inst $order { dict set by_name [register_name $inst] $inst }
    foreach first $order {
        if {![regexp -- $::sync_first_stage [plain_name [$first getName]]]} continue
        regsub {\.stage(\[\d+\])?$} [register_name $first] {.q\1} second_name
        if {![dict exists $by_name $second_name]} { error "no second stage $second_name for [$first getName]" }
        set second [dict get $by_name $second_name]
        set order [lsearch -all -inline -not -exact $order $second]
        set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
    }
    return $order
}
set ring_order [pair_synchronizers $ring_order]
set core_order [pair_synchronizers $core_order]

# cut the order into balanced chains, chain 0 led by the ring_clk flip-flops
set order [concat $ring_order $core_order]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set part [lrange $order $first $last]
    if {[regexp -- $sync_first_stage [plain_name [[lindex $part end] getName]]]} {
        error "chain $chain would end on the synchronizer stage [[lindex $part end] getName]"
    }
    lappend chains $part
}
if {[llength $ring_order] >= [llength [lindex $chains 0]]} { error "the ring_clk flip-flops alone overfill chain 0" }

# take the old links apart, with the buffers that repair put on them
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set link_buffers {}
foreach inst $scan_flops {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            lappend link_buffers [[$driver getInst] getName]
        }
    }
}
set removed 0
foreach name [lsort -unique $link_buffers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        remove_unloaded $inst BUF*
        incr removed
    }
}
puts "scan restitch: [llength $scan_flops] links taken apart, $removed link buffers checked"

# Find the first of the buffers in series that drive a scan output.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc first_port_buffer {net} {
    set buffer [driver_of $net]
    if {$buffer eq "" || ![string match {BUF*} [[$buffer getMaster] getName]]} {
        error "no buffer drives [$net getName]"
    }
    while {1} {
        set input_net [[$buffer findITerm A] getNet]
        set driver [driver_of $input_net]
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} break
        if {[llength [$input_net getITerms]] != 2} break
        set buffer $driver
    }
    return $buffer
}

# move the lockup latch behind the new last ring_clk flip-flop
set last_ring [lindex $ring_order end]
set lockup [$block findInst scan_lockup_latch]
[$lockup findITerm CLK] disconnect
[$lockup findITerm D] disconnect
[$lockup findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
[$lockup findITerm D] connect [output_net $last_ring QN]
$lockup setLocation [centre_x $last_ring] [centre_y $last_ring]
set lockup_net [[$lockup findITerm Q] getNet]

# stitch again
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain length first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        if {$inst eq $last_ring} { set previous $lockup_net }
    }
    set last [lindex $flops end]
    set buffer [first_port_buffer [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    $buffer setLocation [centre_x $last] [centre_y $last]
    puts $report "$chain [llength $flops] [plain_name [[lindex $flops 0] getName]] [plain_name [$last getName]]"
}
close $report
puts "scan restitch: $scan_chains chains of [lsort -integer -unique [lmap chain $chains { llength $chain }]] flip-flops in clock tree order"

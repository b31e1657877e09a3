# Scan chain stitching by location

set block [ord::get_db_block]

source [file dirname [info script]]/scan_common.tcl

# Follow a clock net back through buffers and clock gates to its port.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flip-flops in a snake of strips across a band, starting and ending at the west edge.
proc snake {entries strips} {
    set entries [lsort -real -decreasing -index 2 $entries]
    set count [llength $entries]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set part [lsort -real -index 1 [lrange $entries $first $last]]
        if {$strip % 2} { set part [lreverse $part] }
        lappend ordered {*}$part
    }
    return $ordered
}

# sort flip-flops by clock domain
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        ring_clk { lappend ring_flops [list $inst $x $y] }
        core_clk { lappend core_flops [list $inst $x $y] }
        default { error "scan flip-flop [$inst getName] has no clock from a port" }
    }
}
puts "scan stitch: [llength $ring_flops] ring_clk and [llength $core_flops] core_clk flip-flops"

# balance the chain lengths
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
}
set core_counts [lreplace $lengths 0 0 [expr {[lindex $lengths 0] - [llength $ring_flops]}]]
if {[lindex $core_counts 0] < 0} { error "the ring_clk flip-flops alone overfill chain 0" }

# walk the bands north to south
set core_flops [lsort -real -decreasing -index 2 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $core_counts $chain]
    set band [snake [lrange $core_flops $start [expr {$start + $count - 1}]] 4]
    incr start $count
    if {$chain == 0} {
        set band [concat [snake $ring_flops 2] $band]
    }
    lappend chains [lmap entry $band { lindex $entry 0 }]
}

# Keep each synchronizer's first stage directly ahead of its second stage, so that no chain
# ends on a first stage and its output feeds nothing but the synchronizer.
set by_name {}
foreach chain $chains { foreach inst $chain { dict set by_name [register_name $inst] $inst } }
set synchronizers 0
set second_stages {}
foreach chain $chains {
    foreach first $chain {
        if {![regexp -- $sync_first_stage [plain_name [$first getName]]]} continue
        regsub {\.stage(\[\d+\])?$} [register_name $first] {.q\1} second_name
        if {![dict exists $by_name $second_name]} { error "no second stage $second_name for [$first getName]" }
        lappend second_stages $first [dict get $by_name $second_name]
        incr synchronizers
    }
}
foreach {first second} $second_stages {
    set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $second }]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $first]
        expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
    }]
}
puts "scan stitch: $synchronizers synchronizer stages kept in pairs"

# even out the chains again, since a second stage may have left its band's chain
set is_second {}
foreach {first second} $second_stages { dict set is_second $second 1 }
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set want [lindex $lengths $chain]
    set current [lindex $chains $chain]
    set next [lindex $chains [expr {$chain + 1}]]
    while {[llength $current] > $want} {
        set take [expr {[dict exists $is_second [lindex $current end]] ? 2 : 1}]
        set next [concat [lrange $current end-[expr {$take - 1}] end] $next]
        set current [lrange $current 0 end-$take]
    }
    while {[llength $current] < $want} {
        set take [expr {[dict exists $is_second [lindex $next 1]] ? 2 : 1}]
        set current [concat $current [lrange $next 0 [expr {$take - 1}]]]
        set next [lrange $next $take end]
    }
    lset chains $chain $current
    lset chains [expr {$chain + 1}] $next
}

# add the lockup latch to chain 0
set chain0 [lindex $chains 0]
set ring_count [llength $ring_flops]
set last_ring [lindex $chain0 [expr {$ring_count - 1}]]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_latch]
lassign [centre $last_ring] x y
$lockup setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
$lockup setPlacementStatus PLACED
[$lockup findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
[$lockup findITerm D] connect [output_net $last_ring QN]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net

# stitch each chain from scan_in to scan_out
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain length first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        if {$chain == 0 && $inst eq $last_ring} { set previous $lockup_net }
    }

    # Give scan_out a net of its own, because synthesis may tie several outputs to one net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $port_net
    if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_unloaded $driver
            }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }

    # Drive scan_out through a buffer, because the last flip-flop's output also feeds logic.
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    lassign [centre $last] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    puts $report "$chain [llength $flops] [plain_name [[lindex $flops 0] getName]] [plain_name [$last getName]]"
}
close $report
global_connect
puts "scan stitch: $scan_chains chains of [lsort -integer -unique [lmap chain $chains { llength $chain }]] flip-flops"

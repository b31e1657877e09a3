# Scan chain description of the final layout

# Trace each scan chain from its input port through buffers, inverters and the lockup latch.
set block [ord::get_db_block]
set cell_clocks {}
foreach clock {core_clk ring_clk} {
    foreach inst [all_registers -clock $clock] {
        dict set cell_clocks [string map {\\ ""} [get_full_name $inst]] $clock
    }
}
proc cell_clock {name} {
    set key [string map {\\ ""} $name]
    if {![dict exists $::cell_clocks $key]} { error "views: $name is clocked by neither clock" }
    dict get $::cell_clocks $key
}

proc scan_successors {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master] || [string match DLL* $master]} {
                set out [[lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getNet]
                if {[string match DLL* $master]} { lappend found [list latch $inst $inverted] }
                lappend pending [list $out $inverted]
            } elseif {[string match INV* $master]} {
                set out [[$inst findITerm Y] getNet]
                lappend pending [list $out [expr {!$inverted}]]
            }
        }
    }
    return $found
}

set chain_file [open $view_dir/ofe_scan_chains.txt w]
puts $chain_file "# Scan chains of ofe, traced from the final layout. Shift with scan_en = 1 on both clocks."
puts $chain_file "# Each line is a position from scan_in: instance, clock, and whether the bit"
puts $chain_file "# held there is the inverse of the bit shifted in (the scan flip-flops have only QN)."
puts $chain_file "# A segment line gives the positions clocked by one clock, and a lockup line the latch,"
puts $chain_file "# its clock and the position after which it sits."
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    set lines {}
    set flops 0
    set segments {}
    set segment_clock ""
    while 1 {
        set successors [scan_successors $net]
        set next [lsearch -all -inline -not -index 0 $successors latch]
        set latches [lsearch -all -inline -index 0 $successors latch]
        if {[llength $next] != 1} {
            error "views: chain $chain forks or ends at position $flops ([llength $next] successors)"
        }
        foreach latch $latches {
            set latch_name [[lindex $latch 1] getName]
            lappend lines "lockup $latch_name [cell_clock $latch_name] after $flops"
        }
        lassign [lindex $next 0] kind object step
        set inverted [expr {$inverted ^ $step}]
        if {$kind eq "port"} break
        set name [$object getName]
        set clock [cell_clock $name]
        incr flops
        if {$clock ne $segment_clock} {
            lappend segments [list $clock $flops]
            set segment_clock $clock
        }
        lappend lines "$flops $name $clock $inverted"
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
    }
    if {$object ne "scan_out\[$chain\]"} { error "views: chain $chain ends at $object" }
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops flip-flops, scan_out inverted $inverted"

    # summarize the segments of one clock and the latches between them
    set bounds [concat [lmap segment [lrange $segments 1 end] { expr {[lindex $segment 1] - 1} }] $flops]
    foreach segment $segments last $bounds {
        lassign $segment clock first
        puts $chain_file "segment $clock $first to $last, [expr {$last - $first + 1}] flip-flops"
    }
    puts $chain_file [join $lines \n]
    puts "views: chain $chain, $flops flip-flops"
}
close $chain_file
puts "views: wrote $view_dir/ofe_scan_chains.txt"

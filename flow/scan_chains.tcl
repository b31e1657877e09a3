# Scan chain description of the final layout

# Trace each scan chain from its input port through buffers, inverters and the lockup latch.
set block [ord::get_db_block]
set ring_flops {}
foreach inst [all_registers -clock ring_clk -edge_triggered] {
    dict set ring_flops [string map {\\ ""} [get_full_name $inst]] 1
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    set lines {}
    set flops 0
    while 1 {
        set successors [scan_successors $net]
        set next [lsearch -all -inline -not -index 0 $successors latch]
        set latches [lsearch -all -inline -index 0 $successors latch]
        if {[llength $next] != 1} {
            error "views: chain $chain forks or ends at position $flops ([llength $next] successors)"
        }
        foreach latch $latches {
            lappend lines "lockup [[lindex $latch 1] getName] - -"
        }
        lassign [lindex $next 0] kind object step
        set inverted [expr {$inverted ^ $step}]
        if {$kind eq "port"} break
        set name [$object getName]
        set clock [expr {[dict exists $ring_flops [string map {\\ ""} $name]] ? "ring_clk" : "core_clk"}]
        incr flops
        lappend lines "$flops $name $clock $inverted"
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
    }
    if {$object ne "scan_out\[$chain\]"} { error "views: chain $chain ends at $object" }
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops flip-flops, scan_out inverted $inverted"
    puts $chain_file [join $lines \n]
    puts "views: chain $chain, $flops flip-flops"
}
close $chain_file
puts "views: wrote $view_dir/ofe_scan_chains.txt"

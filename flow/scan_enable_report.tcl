# Scan enable and mode timing report

source [file dirname [info script]]/load.tcl

# load the stage
if {![info exists ::env(STAGE)] || $::env(STAGE) eq ""} {
    error "scan enable report: set STAGE to the stage database to measure, such as final"
}
set stage $::env(STAGE)
set database $build_dir/$stage.odb
if {![file readable $database]} { error "scan enable report: $database cannot be read" }
puts "scan enable report: reading $database"
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built [expr {$stage ni {floorplan place}}]

# Trace every SE pin back to the port, counting the buffers and inverters on the way.
set port [$block findBTerm scan_en]
if {$port eq "NULL"} { error "scan enable report: no port scan_en" }
set port_net [$port getNet]
set depths {}
set buffers {}
set tree_inputs {}
foreach net [list $port_net] { set pending($net) 0 }
set queue [list $port_net 0]
while {[llength $queue] > 0} {
    set queue [lassign $queue net level]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            dict incr buffers $master
            lappend tree_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$level + 1}]
                }
            }
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE"} {
            error "scan enable report: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], not an SE pin"
        }
        lappend depths $level
    }
}
set loads [llength $depths]
if {$loads == 0} { error "scan enable report: scan_en reaches no SE pin" }
set buffer_total [tcl::mathop::+ 0 {*}[dict values $buffers]]
set depth_max [tcl::mathfunc::max {*}$depths]
set depth_min [tcl::mathfunc::min {*}$depths]

# count the hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}

# read or estimate the parasitics
set spef $build_dir/$stage.spef
proc load_parasitics {} {
    if {[file readable $::spef]} {
        foreach corner {slow fast} { read_spef -corner $corner $::spef }
        return "extracted, read from $::spef"
    }
    set_layer_parasitics
    estimate_parasitics -placement
    return "estimated from the placement"
}

# time the mode
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
read_sdc $repo_dir/constraints/$mode.sdc
set parasitics [load_parasitics]
set lines {}
foreach corner {slow fast} {
    lappend lines [format "%-6s %-5s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f hold_tns_ps %10.1f" \
        $mode $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts "scan enable report: [lindex $lines end]"
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
        lappend lines [format "%-6s %-5s worst_%s %8.1f from %s to %s" $mode $corner $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        puts "scan enable report: [lindex $lines end]"
    }
}

# Release scan_en from case analysis and launch it at the port with the clock
# edge, so that its arrival at each SE pin is the insertion delay of the tree.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set arrival_max 0
set slew_max 0
foreach pin [get_pins -hierarchical */SE] {
    set arrival [get_property $pin arrival_max]
    set slew [get_property $pin slew_max]
    if {$arrival > $arrival_max} { set arrival_max $arrival; set latest $pin }
    if {$slew > $slew_max} { set slew_max $slew; set slowest $pin }
}
# Take the worst transition inside the tree as well, where the library's limit binds first.
set tree_slew_max 0
set tree_slowest ""
foreach name $tree_inputs {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $tree_slew_max} { set tree_slew_max $slew; set tree_slowest $name }
}
with_output_to_variable latest_text { report_arrival -scene slow -digits 1 $latest }
with_output_to_variable slowest_text { report_checks -to $slowest -corner slow -fields {slew cap fanout} -digits 1 }

# write the report
set report $build_dir/reports/scan_enable_${stage}_$mode.txt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Scan enable tree and timing of stage $stage in $mode mode"
puts $out ""
puts $out "database           $database"
puts $out "parasitics         $parasitics"
puts $out "se_pins            $loads"
puts $out "tree_buffers       $buffer_total ([join [lmap {master count} $buffers { string cat $master " " $count }] {, }])"
puts $out "depth_max          $depth_max"
puts $out "depth_min          $depth_min"
puts $out [format "insertion_max_ps   %.1f (%s)" $arrival_max [get_full_name $latest]]
puts $out [format "transition_max_ps  %.1f (%s)" $slew_max [get_full_name $slowest]]
puts $out [format "tree_transition_ps %.1f (%s)" $tree_slew_max $tree_slowest]
puts $out "hold_buffers       $hold_buffers"
puts $out ""
foreach line $lines { puts $out $line }
puts $out ""
puts $out "Latest SE pin at the slow corner"
puts $out $latest_text
puts $out "Path to the SE pin of the slowest transition"
puts $out $slowest_text
close $out
puts "scan enable report: $loads SE pins, depth $depth_min to $depth_max, [format %.1f $arrival_max] ps,\
    transition [format %.1f $slew_max] ps, [format %.1f $tree_slew_max] ps inside the tree, written to $report"

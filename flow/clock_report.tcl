# Clock tree report

source [file dirname [info script]]/load.tcl

# load the stage
if {![info exists ::env(STAGE)] || $::env(STAGE) eq ""} {
    error "clock report: set STAGE to the stage database to measure, such as cts"
}
set stage $::env(STAGE)
set database $build_dir/$stage.odb
if {![file readable $database]} { error "clock report: $database cannot be read" }
puts "clock report: reading $database"
read_db $database
read_constraints
set_propagated_clock [all_clocks]

# read or estimate the parasitics
set block [ord::get_db_block]
set spef $build_dir/$stage.spef
set global_routes 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} { set global_routes 1; break }
}
if {[file readable $spef]} {
    read_spef $spef
    set parasitics "extracted, read from $spef"
} elseif {$global_routes} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "clock report: parasitics $parasitics"

# Take the arrival of the rising source edge midway between early and late. That removes the
# derates, so the skew compares with the limit that the tree builder was given.
proc arrival {clock pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} $clock]
    if {[regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                return [expr {($early + $late) / 2.0}]
            }
        }
    }
    error "clock report: no arrival of $clock at [get_full_name $pin] at the $corner corner"
}

# find the port registers
set data_ports {pix_in_* cflow_in_* homog_in_* flow_out_* ring_in_* ring_out_*}
set inputs [get_ports $data_ports -filter "direction == input"]
set outputs [get_ports $data_ports -filter "direction == output"]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] eq ""} continue
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
        && ![get_property $cell is_memory] && ![get_property $cell is_macro]} {
        dict set port_registers [get_full_name $cell] 1
    }
}
puts "clock report: [llength $inputs] input and [llength $outputs] output ports reach [dict size $port_registers] registers"

# group the sinks of each clock
set clocks {core_clk ring_clk}
set corners {slow fast}
set groups {ports macros all}
set titles {ports "port registers" macros "SRAM macros" all "all sinks"}
foreach clock $clocks {
    foreach group $groups { set sinks($clock,$group) {} }
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_clock_gate]} continue
        lappend sinks($clock,all) $pin
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            lappend sinks($clock,macros) $pin
        } elseif {[dict exists $port_registers [get_full_name $cell]]} {
            lappend sinks($clock,ports) $pin
        }
    }
    puts "clock report: $clock has [llength $sinks($clock,all)] sinks, [llength $sinks($clock,ports)] port registers\
        and [llength $sinks($clock,macros)] SRAM macros"
}

# Check that every net at a sink has wire parasitics, because a net that a SPEF file lacks is
# timed as a bare pin load and would make its sinks look early.
set clock_nets {}
foreach clock $clocks {
    foreach pin $sinks($clock,all) {
        set net [get_nets -of_objects $pin]
        dict set clock_nets [get_full_name $net] $net
    }
}
set bare {}
dict for {name net} $clock_nets {
    with_output_to_variable text { report_net -digits 4 $net }
    if {![regexp {Wire capacitance: ([-+.0-9e]+)} $text -> capacitance]} {
        error "clock report: no wire capacitance reported for net $name"
    }
    if {$capacitance <= 0} { lappend bare $name }
}
if {[llength $bare] > 0} {
    error "clock report: [llength $bare] of [dict size $clock_nets] nets at the sinks have no wire parasitics,\
        such as [lindex $bare 0]"
}
puts "clock report: all [dict size $clock_nets] nets at the sinks have wire parasitics"

# measure every sink's latency
foreach clock $clocks {
    set source [get_property [get_clocks $clock] sources]
    foreach corner $corners {
        puts "clock report: measuring $clock at the $corner corner"
        set start [arrival $clock $source $corner]
        foreach pin $sinks($clock,all) {
            set latency($corner,[get_full_name $pin]) [expr {[arrival $clock $pin $corner] - $start}]
        }
    }
}

# compare each group with the limit
set failures {}
set rows {}
set extremes {}
foreach clock $clocks {
    if {[llength $sinks($clock,all)] == 0} { lappend failures "$clock has no sinks" }
    foreach group {ports macros} {
        if {$clock eq "core_clk" && [llength $sinks($clock,$group)] == 0} {
            lappend failures "no [dict get $titles $group] of $clock found"
        }
    }
    foreach corner $corners {
        foreach group $groups {
            # The SRAMs are clocked with their own output registers, not with each other, so their
            # spread is reported and not held to the limit.
            set checked [expr {$clock eq "core_clk" && $group eq "ports"}]
            set title [dict get $titles $group]
            set names [lmap pin $sinks($clock,$group) { get_full_name $pin }]
            if {[llength $names] == 0} {
                lappend rows [list $clock $corner $title 0 - - - - [expr {$checked ? $cts_max_skew : "-"}] \
                    [expr {$checked ? "FAIL" : "-"}]]
                continue
            }
            set sorted [lsort -real -index 1 [lmap name $names { list $name $latency($corner,$name) }]]
            set earliest [lindex $sorted 0]
            set latest [lindex $sorted end]
            set total 0.0
            foreach entry $sorted { set total [expr {$total + [lindex $entry 1]}] }
            set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
            set result "-"
            if {$checked} {
                set result [expr {$skew <= $cts_max_skew ? "PASS" : "FAIL"}]
                if {$result eq "FAIL"} {
                    lappend failures [format "%s skew at the %s is %.1f ps at the %s corner, over the limit of %s ps" \
                        $clock $title $skew $corner $cts_max_skew]
                }
            }
            lappend rows [list $clock $corner $title [llength $names] \
                [format %.1f [lindex $earliest 1]] [format %.1f [lindex $latest 1]] \
                [format %.1f [expr {$total / [llength $names]}]] [format %.1f $skew] \
                [expr {$checked ? $cts_max_skew : "-"}] $result]
            lappend extremes [list $clock $corner $title [lindex $earliest 0] [lindex $latest 0]]
        }
    }
}

# write the report
set report $build_dir/reports/clock_$stage.txt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Clock trees of stage $stage"
puts $out ""
puts $out "database    $database"
puts $out "parasitics  $parasitics"
puts $out "latency     from the clock port to the sink's clock pin, in ps, midway between the early and late"
puts $out "            arrival of the rising edge, which takes out the derates"
puts $out "skew        largest latency less the smallest in the group"
puts $out "limit       cts_max_skew of the layout settings, on the core_clk port registers"
puts $out ""
set layout "%-9s %-7s %-15s %7s %8s %8s %8s %7s %6s %7s"
puts $out [format $layout clock corner group sinks min max mean skew limit result]
foreach row $rows { puts $out [format $layout {*}$row] }
puts $out ""
puts $out "Earliest and latest sink of each group"
puts $out ""
foreach entry $extremes {
    lassign $entry clock corner group earliest latest
    puts $out [format "%-9s %-7s %-15s %s" $clock $corner $group $earliest]
    puts $out [format "%-33s %s" "" $latest]
}
puts $out ""
puts $out "SRAM clock pins"
puts $out ""
puts $out [format "%-9s %-40s %8s %8s" clock pin slow fast]
foreach clock $clocks {
    foreach pin $sinks($clock,macros) {
        set name [get_full_name $pin]
        puts $out [format "%-9s %-40s %8.1f %8.1f" $clock $name $latency(slow,$name) $latency(fast,$name)]
    }
}
puts $out ""
if {[llength $failures] == 0} {
    puts $out "result: PASS"
} else {
    foreach failure $failures { puts $out "FAIL  $failure" }
    puts $out "result: FAIL"
}
close $out

# print the table and fail on any finding
set in [open $report]
puts [read $in]
close $in
if {[llength $failures] > 0} {
    error "clock report: [llength $failures] failures, see $report"
}

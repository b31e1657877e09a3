# Libraries, views and timing corners

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavor $vt_flavors {
        foreach group $lib_groups {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${flavor}VT $tag]
        }
    }
    # Read the macros' typical view at both corners; the constraints derate it by 10 %.
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# physical views
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# Give the top layers a resistance, because the platform's values stop at M7.
proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_constraints {} {
    read_sdc $::repo_dir/constraints/func.sdc
    set_layer_parasitics
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Group failing setup endpoints by the units that launch and capture them.
proc report_units {name} {
    set groups {}
    set counts {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -slack_max 0] {
        set units {}
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            set unit [lindex [split [string map [list \\ ""] [get_full_name $point]] ./] 0]
            lappend units $unit
        }
        set key [join $units " -> "]
        set slack [get_property $path slack]
        dict incr counts $key
        if {![dict exists $groups $key] || $slack < [dict get $groups $key]} { dict set groups $key $slack }
    }
    set out [open $::build_dir/reports/${name}_units.txt w]
    puts $out [format "%-44s %9s %9s" "launch -> capture" endpoints worst_ps]
    foreach key [lsort -command [list compare_slack $groups] [dict keys $groups]] {
        puts $out [format "%-44s %9d %9.1f" $key [dict get $counts $key] [dict get $groups $key]]
    }
    close $out
}

proc compare_slack {groups a b} {
    expr {[dict get $groups $a] < [dict get $groups $b] ? -1 : 1}
}

proc report_stage {name} {
    set report $::build_dir/reports/$name.txt
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out "setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
    puts $out "setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
    puts $out "hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
    puts $out "hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]"
    close $out
    puts "$name: [string trim [read [set in [open $report]]][close $in]]"
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} > $::build_dir/reports/${name}_setup.txt
    report_checks -path_delay min -corner fast -group_path_count 20 > $::build_dir/reports/${name}_hold.txt
    report_units $name
}

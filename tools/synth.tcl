# Synthesis of ofe

set repo_dir [file normalize [file dirname [info script]]/..]
set out_dir $::env(OFE_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "ofe"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# read the slow corner, cells first because the first library sets the units
foreach flavor {L SL} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group ${flavor}VT]
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# read the wires of the process
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform_dir/setRC.tcl

# Bar DFFHQx4, which has no scan twin, and the scan flip-flops and clock gates, which the
# layout and the RTL place themselves.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its name and polarity, for the register-level checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for the cell count, with optimisation across their borders.
set_keep_hierarchy -all -across -min_size 500

# read the sources
set sources {}
set list_file [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : "$repo_dir/rtl/files.f"}]
set in [open $list_file]
foreach line [split [read $in] \n] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    foreach base [list $repo_dir [file dirname $list_file]] {
        set path [file join $base $line]
        if {[file exists $path]} { lappend sources [file normalize $path]; break }
    }
}
close $in
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $repo_dir/constraints/func.sdc

file delete -force $out_dir/synth_stages
synthesize -stages $out_dir/synth_stages
report_results
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
write_netlist -flat -paths $out_dir/synth.v

# count cells and area by unit
set units {}
set area {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} { set unit (top) }
    dict incr units $unit
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0) + [get_property $cell area]}]
}
set report [open $out_dir/reports/synth_units.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $units $unit] [dict get $area $unit]]
}
close $report

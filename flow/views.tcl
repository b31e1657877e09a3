# Hand-off views of the final layout

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
set view_dir $build_dir/views
file mkdir $view_dir

# Load one corner only. With both corners loaded, the fast model takes the slow corner's
# clock-to-output delays, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tag [dict get {slow SS fast FF} $corner]
foreach flavor $vt_flavors {
    foreach group $lib_groups {
        read_liberty $lib_dir/asap7sc7p5t_[format $group ${flavor}VT $tag]
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# load the final layout
read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# Drop the driving cells from the constraints, because the model would count the driver's delay
# into every arc from an input.
set sdc_in [open $repo_dir/constraints/$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc $view_dir/${mode}_${corner}_model.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text ""]
close $sdc_out
read_sdc $model_sdc
puts "views: $mode at $corner without driving cells, setup [format %.1f [worst_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps"

# Report the worst hold path of each clock, because an ideal input transition shortens the hold
# margin at the ports.
set hold_report $build_dir/reports/views_${mode}_${corner}_hold.txt
report_checks -path_delay min -digits 1 > $hold_report
puts "views: hold paths in $hold_report"

# write the timing model of this corner
set model_name ofe_${mode}_[string tolower $tag]
write_timing_model -library_name $model_name -cell_name ofe $view_dir/$model_name.lib
puts "views: wrote $view_dir/$model_name.lib"

# write the constraints with the port budgets resolved, from the full SDC
if {$corner eq "slow"} {
    read_sdc $repo_dir/constraints/$mode.sdc
    write_sdc -no_timestamp $view_dir/$mode.sdc
    puts "views: wrote $view_dir/$mode.sdc"
}
if {$corner eq "slow" && $mode eq "func"} {
    # write the abstract
    write_abstract_lef -bloat_occupied_layers $view_dir/ofe.lef
    puts "views: wrote $view_dir/ofe.lef"

    # write the netlist without taps and fill
    write_verilog -remove_cells [concat $tap_master $fill_cells] $view_dir/ofe.v
    puts "views: wrote $view_dir/ofe.v"

    source $repo_dir/flow/scan_chains.tcl
}

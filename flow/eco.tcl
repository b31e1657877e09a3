# Timing repair on the routed database

source [file dirname [info script]]/load.tcl

# load the routed design
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Take the fillers out, so that repair can size and insert cells, and lay them again after.
remove_fillers
puts "eco: repair on extracted wires"
source $repo_dir/tools/routed_repair.tcl
filler_placement $fill_cells
check_placement

# extract again, one annotation for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# count unrouted nets and the router's DRC violations
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set drc_file [open $build_dir/reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set out [open $build_dir/reports/final_route.txt w]
puts $out "unrouted_nets $unrouted"
puts $out "drc_violations $violations"
close $out
puts "final: $unrouted unrouted nets, $violations DRC violations"

# report and save
report_stage final
write_stage final

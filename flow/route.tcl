# Routing stage

source [file dirname [info script]]/load.tcl

# load the clock trees
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# route globally
puts "route: global routing"
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/route_congestion.rpt \
    -allow_congestion
estimate_parasitics -global_routing
report_stage route_global

# repair on the global routes
puts "route: repair on global routes"
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

# repair antennas ahead of detailed routing
puts "route: antenna repair"
repair_antennas -ratio_margin $antenna_margin -iterations 3
check_placement

# route in detail
puts "route: detailed routing"
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -droute_end_iter $route_iterations -verbose 1

# Repair the antennas that detailed routing left, and route the touched nets again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 2} {
    repair_antennas
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_route_layer \
        -top_routing_layer $max_route_layer -droute_end_iter $route_iterations -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $build_dir/reports/route_antennas.txt

# fill the rows
filler_placement $fill_cells
check_placement

# extract the wires, one annotation for each corner
puts "route: extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}

# report and save
report_stage route
write_stage route

# Placement stage

source [file dirname [info script]]/load.tcl

# load the floorplan
read_db $build_dir/floorplan.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# place, then stitch the chains by location
puts "place: first global placement"
global_placement -density $place_density
source $repo_dir/flow/scan_stitch.tcl

# buffer the ports and place for timing
puts "place: port buffers and timing-driven placement"
buffer_ports
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement

# Build the scan_en tree ahead of repair, which would chain it. The tree is dont_touch from here on.
puts "place: scan enable tree"
source $repo_dir/flow/scan_enable.tcl

puts "place: repair of slew, load and fanout"
repair_design -case_ports
detailed_placement

# repair setup
puts "place: setup repair"
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# report and save
estimate_parasitics -placement
report_stage place
write_stage place

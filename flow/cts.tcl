# Clock tree stage

source [file dirname [info script]]/load.tcl

# load the placement
read_db $build_dir/place.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Take the SRAM clock pins off the clock nets while the tree is built, because the tree builder
# would put them on a macro tree of their own that runs ahead of their registers.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Estimate clock wires on M5, whose resistance is well under the platform's clock figure.
set_wire_rc -clock -layer M5
puts "cts: building the trees"
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -max_skew $cts_max_skew -no_gate_clones

# Clock each SRAM from the tree leaf of its own output register.
foreach inst $sram_clocks {
    set wrapper [regsub {\.macro$} [$inst getName] ""]
    set register ""
    foreach candidate [$block getInsts] {
        if {[string first "$wrapper.rdata" [$candidate getName]] == 0} { set register $candidate; break }
    }
    if {$register eq ""} { error "no output register found for [$inst getName]" }
    [$inst findITerm clk] connect [[$register findITerm CLK] getNet]
}
puts "cts: SRAM clock pins joined to the register tree"

# Read the constraints again behind the tree, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair hold, then setup
puts "cts: hold and setup repair"
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

# report and save
estimate_parasitics -placement
report_stage cts
report_clock_skew > $build_dir/reports/cts_skew.txt
write_stage cts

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
source $repo_dir/flow/scan_restitch.tcl

# Drive each SRAM clock pin from a buffer of its own beside the pin, fed from the tree level above
# the leaf of the SRAM's output register. Hung on that leaf, the 25 fF pin and its wire slowed the
# leaf by up to 110 ps at FF, which cost hold at every SRAM input. Fed one level up, the buffer
# gives the macro about its registers' arrival.
foreach inst $sram_clocks {
    set wrapper [regsub {\.macro$} [$inst getName] ""]
    set register ""
    foreach candidate [$block getInsts] {
        if {[string first "$wrapper.rdata" [$candidate getName]] == 0} { set register $candidate; break }
    }
    if {$register eq ""} { error "no output register found for [$inst getName]" }
    set leaf_net [[$register findITerm CLK] getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set feed_net $leaf_net
    set driver_input [$leaf_driver findITerm A]
    if {$driver_input ne "NULL" && [[$leaf_driver getMaster] getName] in $cts_buffers} {
        set feed_net [$driver_input getNet]
    }
    set pin [$inst findITerm clk]
    $pin connect $feed_net

    set macro_box [$inst getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - $offset}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $offset}]
    }
    set location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]]
    set name [string map {\\ "" . _ [ _ ] _} $wrapper]_clock
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
        -location $location -buffer_name $name -net_name $name
}
puts "cts: SRAM clock pins driven from buffers fed above their registers' leaves"
detailed_placement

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

# Floorplan stage

source [file dirname [info script]]/load.tcl

# read the netlist
read_verilog $::env(NETLIST)
link_design ofe
read_constraints

# make the die and rows
puts "floorplan: die [format {%.2f x %.2f} $die_width $die_height] um"
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# place macros and taps
puts "floorplan: macros and taps"
source $repo_dir/flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# build the grid and pins
puts "floorplan: power grid and pins"
source $repo_dir/flow/pdn.tcl
source $repo_dir/flow/pins.tcl

# swap in scan flip-flops
source $repo_dir/flow/scan_swap.tcl

# report and save
report_design_area
write_stage floorplan

# Bagamoyo-OFE layout settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(OFE_BUILD)
set repo_dir [file normalize [file dirname [info script]]/..]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# libraries
set vt_flavors {L SL}
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_64x256 fakeram7_256x32}
set lib_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# floorplan
# The outline is derived in the floorplan document from the synthesis of the RTL.
set die_width 362.88
set die_height 181.44
set core_margin 2.16
set macro_halo 2.0
set north_channel 24.0
set band_channel 8.0
set band_pair_gap 6.0
set band_south_gap 18.9
set flow_sram_gap 4.0
set macro_patterns {
    tensor   {fakeram7_64x256 {^tensor\W}}
    template {fakeram7_64x256 {^template\W}}
    flow     {fakeram7_64x256 {^flow\W}}
    band     {fakeram7_256x32 {^band\W}}
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_south M5
set pin_layer_west M4
set pin_order_file $repo_dir/doc/pin_order.rst

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
set m8_strap {1.6 1.6 21.6 2.0}
set m9_strap {1.6 1.6 21.6 2.0}

# scan
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_L
set sync_first_stage {\.stage(\[\d+\])?\$}
# The scan enable tree is derived in the floorplan document. Its buffers are listed from the SE pins up.
set scan_enable_fanout 16
set scan_enable_reach 100
set scan_enable_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# placement
set place_density 0.70
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4

# clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_max_skew 30
set hold_margin 0
set sram_clock_buffer BUFx8_ASAP7_75t_L

# routing
set route_adjustment 0.25
set antenna_margin 10
# The ECO aims hold a few ps past zero, because the sign-off's extraction read the worst SRAM input
# 3 ps later than the router's.
set eco_hold_margin 4
set route_iterations 64
set fill_cells {}
foreach flavor $vt_flavors {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${master}_ASAP7_75t_$flavor
    }
}

# Layout picture from a DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(DEF)

# Show cells, macros, pins and the M6 and M7 wires, and hide the lower layers and M8 and M9.
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.4 {*}$options $::env(PICTURE)

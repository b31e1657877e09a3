# Macro placement

# Return the macros of one kind, ordered by the first index in their instance names.
proc find_macros {kind} {
    lassign [dict get $::macro_patterns $kind] master pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $master || ![regexp -- $pattern $name]} continue
        if {![regexp {\[(\d+)\]} $name -> index]} {
            set index [lindex [regexp -all -inline {\d+} $name] end]
        }
        lappend found [list $index $name $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 2 }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Snap a lower-left corner down onto the site grid of the rows.
proc snap {x y} {
    lassign $::core_box cx0 cy0
    set site_width 0.054
    set row_height 0.270
    list [expr {$cx0 + floor(($x - $cx0) / $site_width + 1e-6) * $site_width}] \
         [expr {$cy0 + floor(($y - $cy0) / $row_height + 1e-6) * $row_height}]
}

proc put_macro {inst x y orient} {
    lassign [snap $x $y] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
lassign $core_box cx0 cy0 cx1 cy1

set tensor [find_macros tensor]
set template [find_macros template]
set flow [find_macros flow]
set band [find_macros band]
foreach {kind list count} [list tensor $tensor 4 template $template 2 flow $flow 2 band $band 8] {
    if {[llength $list] != $count} {
        error "found [llength $list] $kind SRAMs, expected $count"
    }
}
set matched [lsort -unique [lmap inst [concat $tensor $template $flow $band] { $inst getName }]]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {[llength $matched] != 16 || $macros != 16} {
    error "the macro patterns match [llength $matched] distinct SRAMs of $macros"
}

# stack the flow SRAMs in the north-east corner, pins facing west
lassign [macro_size [lindex $flow 0]] wide_width wide_height
set flow_x [expr {$cx1 - $wide_width}]
put_macro [lindex $flow 0] $flow_x [expr {$cy1 - $wide_height}] R0
put_macro [lindex $flow 1] $flow_x [expr {$cy1 - 2 * $wide_height - $flow_sram_gap}] R0

# spread three facing pairs along the north edge
set pair_width [expr {2 * $wide_width + $north_channel}]
set row_end [expr {$flow_x - 2 * $macro_halo}]
set pair_step [expr {($row_end - $cx0 - $pair_width) / 2.0}]
set north_y [expr {$cy1 - $wide_height}]
set pair_index 0
foreach pair [list [lrange $tensor 0 1] [lrange $tensor 2 3] $template] {
    set x [expr {$cx0 + $pair_index * $pair_step}]
    incr pair_index
    put_macro [lindex $pair 0] $x $north_y MY
    put_macro [lindex $pair 1] [expr {$x + $wide_width + $north_channel}] $north_y R0
}

# centre four facing pairs of band SRAMs
lassign [macro_size [lindex $band 0]] band_width band_height
set band_pair_width [expr {2 * $band_width + $band_channel}]
set band_row_width [expr {4 * $band_pair_width + 3 * $band_pair_gap}]
set band_x [expr {($cx0 + $cx1 - $band_row_width) / 2.0}]
set band_y [expr {$cy0 + $band_south_gap}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$band_x + $pair * ($band_pair_width + $band_pair_gap)}]
    put_macro [lindex $band [expr {2 * $pair}]] $x $band_y MY
    put_macro [lindex $band [expr {2 * $pair + 1}]] [expr {$x + $band_width + $band_channel}] $band_y R0
}

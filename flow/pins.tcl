# Pin placement

# Read the port tables of the pin order document as {edge {name width ..} ..}.
proc read_pin_order {file} {
    set in [open $file]
    set edge ""
    set order {}
    foreach line [split [read $in] \n] {
        if {[regexp {^(South|West) edge$} $line -> heading]} {
            set edge [string tolower $heading]
        } elseif {$edge ne "" && [regexp {^([a-z_]+)\s+(\d+)\s+(in|out)\s*$} $line -> port width direction]} {
            if {$port eq "Port"} continue
            dict lappend order $edge $port $width
        }
    }
    close $in
    return $order
}

proc expand_bits {ports} {
    set bits {}
    foreach {port width} $ports {
        if {$width == 1} {
            lappend bits $port
        } else {
            for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$port\[$bit\]" }
        }
    }
    return $bits
}

# Place pins on the tracks of a layer, evenly between two points of one edge.
proc spread_pins {bits layer edge from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set tracks [lmap value [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}] { ord::dbu_to_microns $value }]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set length [expr {10 * $width}]
    set step [expr {($to - $from) / double([llength $bits])}]
    set die [[ord::get_db_block] getDieArea]
    set position [expr {$from + $step / 2.0}]
    set last ""
    foreach bit $bits {
        set track [lindex [lsort -real -index 0 [lmap value $tracks { list [expr {abs($value - $position)}] $value }]] 0 1]
        if {$track eq $last} { error "pins $bit and its neighbour fall on one $layer track" }
        set last $track
        if {$edge eq "south"} {
            set location [list $track [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2.0}]]
            set size [list $width $length]
        } else {
            set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2.0}] $track]
            set size [list $length $width]
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set pin_order [read_pin_order $pin_order_file]
set south_bits [expand_bits [dict get $pin_order south]]
set west_bits [expand_bits [dict get $pin_order west]]
set all_ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
set listed [concat $south_bits $west_bits]
foreach port $all_ports {
    if {$port ni $listed && $port ni {VDD VSS}} { error "port $port is missing from the pin order" }
}
foreach bit $listed {
    if {$bit ni $all_ports} { error "pin order names $bit, which the netlist lacks" }
}

# place the south pins west to east
lassign $core_box cx0 cy0 cx1 cy1
spread_pins $south_bits $pin_layer_south south [expr {$cx0 + $core_margin}] [expr {$cx1 - $core_margin}]

# place the west pins north to south
set west_top [expr {$north_y - 2 * $macro_halo}]
spread_pins $west_bits $pin_layer_west west $west_top [expr {$cy0 + $core_margin}]

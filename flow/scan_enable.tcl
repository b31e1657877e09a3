# Scan enable tree

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# Find the SE pins behind any buffers and inverter pairs that repair left.
set loads {}
set old_buffers {}
set nets [list $port_net 0]
while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend old_buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {[string match *INV* $master] ? !$inverted : $inverted}]
                }
            }
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
            error "scan enable: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], not an SE pin in phase"
        }
        lappend loads $iterm
    }
}
set load_count [llength $loads]
if {$load_count == 0} { error "scan enable: scan_en reaches no SE pin" }

# derive the depth
set depth [expr {int(ceil(log($load_count) / log($scan_enable_fanout)))}]
puts "scan enable: $load_count SE pins behind [llength $old_buffers] buffers, fanout $scan_enable_fanout,\
    reach $scan_enable_reach um"

# remove the old buffers
foreach inst $old_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $port_net || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] { $load disconnect }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# Split a list of {x y object} at the median of its wider side until every group holds no more than
# the fanout and spans no more than the reach, as half the perimeter of the box around its members.
proc split_groups {items fanout reach} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $fanout && $width + $height <= $reach)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $fanout $reach] \
        [split_groups [lrange $sorted $half end] $fanout $reach]
}

# collect the macro keep-outs
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Move a point out of every macro keep-out to the nearest edge of the keep-out.
proc clear_of_macros {x y keepouts} {
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set edges [lsort -integer -index 0 [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] \
                [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] \
                [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]]
            lassign [lindex $edges 0] -> x y
            set moved 1
        }
        if {!$moved} break
    }
    list $x $y
}

# Create one tree buffer centred on a point, driving the given input pins. The net it drives takes
# another name, since a netlist reader refuses a cell and a wire of one name.
proc add_tree_buffer {name master x y inputs} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach iterm $inputs {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    lappend ::tree_nets $net
    lappend ::tree_insts $inst
    return $inst
}

# start from the SE pins
set items {}
foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Build the levels from the SE pins up to a single buffer. Each buffer goes to the centroid of
# its group, moved out of any macro keep-out.
set reach [expr {round($scan_enable_reach * $dbu)}]
set core [$block getCoreArea]
set tree_nets {}
set tree_insts {}
set level 0
while {[llength $items] > 1} {
    incr level
    set buffer [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1) - 1}]]
    set master [[ord::get_db] findMaster $buffer]
    set next {}
    set index 0
    # Pair the members where all lie further apart than the reach, or the levels never end. A buffer
    # between two of them drives two half-length wires.
    set groups [split_groups $items $scan_enable_fanout $reach]
    if {[llength $groups] == [llength $items]} {
        set groups [split_groups $items 2 [expr {2 * ([$core xMax] + [$core yMax])}]]
    }
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        lassign [clear_of_macros $x $y $keepouts] x y
        set inst [add_tree_buffer scan_en_${level}_$index $master $x $y [lmap item $group { lindex $item 2 }]]
        lappend next [list $x $y [$inst findITerm A]]
        incr index
    }
    puts "scan enable: level $level above the SE pins has $index [$master getName] buffers"
    set items $next
}

# Run a trunk from the pin to the top buffer, with a repeater each reach along the way. The
# first repeater sits just inside the core beside the pin, so that the port sees one short load.
set master [[ord::get_db] findMaster [lindex $scan_enable_buffers end]]
set pin_box [$port getBBox]
set pin_x [expr {[$core xMin] + [$master getWidth]}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [lindex $items 0] top_x top_y
set length [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
set repeaters [expr {max(1, int(ceil($length / double($reach))))}]
for {set step [expr {$repeaters - 1}]} {$step >= 0} {incr step -1} {
    set share [expr {$step / double($repeaters)}]
    set x [expr {round($pin_x + $share * ($top_x - $pin_x))}]
    set y [expr {round($pin_y + $share * ($top_y - $pin_y))}]
    lassign [clear_of_macros $x $y $keepouts] x y
    incr level
    set inst [add_tree_buffer scan_en_${level}_0 $master $x $y [list [lindex $items 0 2]]]
    set items [list [list $x $y [$inst findITerm A]]]
}
[lindex $items 0 2] connect $port_net
lappend tree_nets $port_net
global_connect
puts "scan enable: levels [expr {$level - $repeaters + 1}] to $level, $repeaters [$master getName] repeaters\
    over [format %.0f [expr {$length / double($dbu)}]] um from the pin"
puts "scan enable: [llength $tree_insts] buffers, depth $level, $depth of them for the load count"

# Keep repair off the tree, because it would rebuild it as a chain.
set_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
set_dont_touch [get_cells [lmap inst $tree_insts { $inst getName }]]
puts "scan enable: [llength $tree_insts] buffers and [llength $tree_nets] nets set dont_touch"

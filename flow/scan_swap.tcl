# Scan flip-flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x\d)_ASAP7_75t_(L|R|SL)$} $master -> base flavor]} continue
    if {![dict exists $scan_flop_map $base]} {
        dict incr kept $master
        continue
    }

    # record the connections, then put the scan twin in the same place under the same name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set twin [[ord::get_db] findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$flavor]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops swapped"
dict for {master count} $kept {
    puts "scan swap: $count $master without a scan twin stay out of the chains"
}

# Scan stitching procedures

proc plain_name {name} { string map [list \\ ""] $name }

proc register_name {inst} { regsub {\$.*$} [plain_name [$inst getName]] "" }

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[plain_name [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a cell that no longer drives anything, and what fed only it among the masters that match.
proc remove_unloaded {inst {masters *}} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} { return }
        }
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match $masters [[[$iterm getInst] getMaster] getName]]} {
                remove_unloaded [$iterm getInst] $masters
            }
        }
    }
}

set limit 32.0
set physical {^(TAPCELL|FILLER|DECAP)}

# CELL COUNTS
# From a database, or from a Verilog netlist with SLVT_NETLIST set.
set flavors {}
if {[info exists ::env(SLVT_NETLIST)]} {
    set source $::env(SLVT_NETLIST)
    if {![file exists $source]} {
        error "slvt_share: missing $source"
    }
    set file [open $source]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s} $line -> cell flavor] && ![regexp $physical $cell]} {
            dict incr flavors $flavor
        }
    }
    close $file
} else {
    set stage [expr {[info exists ::env(SLVT_STAGE)] ? $::env(SLVT_STAGE) : "3_place"}]
    set source [file join $::env(RESULTS_DIR) $stage.odb]
    if {![file exists $source]} {
        error "slvt_share: missing $source"
    }
    read_db $source
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $name -> cell flavor] && ![regexp $physical $cell]} {
            dict incr flavors $flavor
        }
    }
}

set total 0
foreach flavor {L R SL} {
    if {![dict exists $flavors $flavor]} {
        dict set flavors $flavor 0
    }
    incr total [dict get $flavors $flavor]
}
if {$total == 0} {
    error "slvt_share: no standard cells in $source"
}
set share [expr {100.0 * [dict get $flavors SL] / $total}]
puts [format "slvt_share: %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" [file tail $source] \
    $total [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] $share $limit]
if {$share > $limit} {
    error [format "slvt_share: SLVT is %.1f%% of the cells, over %.0f%%" $share $limit]
}

namespace eval rdo {
    variable sram_low fakeram_256x64
    variable sram_high fakeram7_256x32
    variable channel_um 10.0        ;# between the two SRAMs of a set
    variable pin_corner_um 2.0      ;# no pin closer to a die corner
    variable pin_length_um 0.192
}

proc rdo::block {} {
    return [ord::get_db_block]
}

proc rdo::dbu {microns} {
    return [expr {round($microns * [[rdo::block] getDbUnitsPerMicron])}]
}

proc rdo::um {dbu} {
    return [expr {double($dbu) / [[rdo::block] getDbUnitsPerMicron]}]
}

# Instances of a master, sorted by name, so set 0 comes before set 1.
proc rdo::instances_of {master_name} {
    set found {}
    foreach inst [[rdo::block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# {low high} of each set, set 0 first.
proc rdo::sram_sets {} {
    set low [rdo::instances_of $rdo::sram_low]
    set high [rdo::instances_of $rdo::sram_high]
    if {[llength $low] != 2 || [llength $high] != 2} {
        error "expected two $rdo::sram_low and two $rdo::sram_high, found [llength $low] and [llength $high]"
    }
    return [list [list [lindex $low 0] [lindex $high 0]] [list [lindex $low 1] [lindex $high 1]]]
}

proc rdo::box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Extent in dbu along an axis of every supply shape on a layer, as {lo hi} pairs.
proc rdo::strap_spans {layer_name axis} {
    set spans {}
    foreach net [[rdo::block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set layer [$sbox getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
                if {$axis eq "x"} {
                    lappend spans [list [$sbox xMin] [$sbox xMax]]
                } else {
                    lappend spans [list [$sbox yMin] [$sbox yMax]]
                }
            }
        }
    }
    return $spans
}

# Routing tracks of a layer across an axis, between lo and hi, that keep a
# pin of the layer's width plus its spacing clear of every supply shape.
proc rdo::free_tracks {layer_name axis lo hi} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[rdo::block] findTrackGrid $tech_layer]
    if {$axis eq "x"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set spans [rdo::strap_spans $layer_name $axis]
    set free {}
    foreach track $tracks {
        if {$track < $lo || $track > $hi} continue
        set clear 1
        foreach span $spans {
            if {$track + $reach > [lindex $span 0] && $track - $reach < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# Pick count entries spread evenly over a sorted list.
proc rdo::spread {candidates count} {
    set total [llength $candidates]
    if {$count > $total} {
        error "need $count free tracks, found $total"
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $candidates [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $picked
}

# Expand {name width} entries into bit names, most significant bit first
# unless ascending is set.
proc rdo::bits {entries {ascending 0}} {
    set names {}
    foreach {name width} $entries {
        if {$width == 0} {
            lappend names $name
            continue
        }
        for {set i 0} {$i < $width} {incr i} {
            set bit [expr {$ascending ? $i : $width - 1 - $i}]
            lappend names "$name\[$bit\]"
        }
    }
    return $names
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length 0.192

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Copy pins that a column port reaches, through its port buffer if it has one.
proc copy_pins_of {bterm} {
    set found {}
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found $iterm
            continue
        }
        foreach other [$inst getITerms] {
            if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} continue
            set next [$other getNet]
            if {$next eq "NULL"} continue
            foreach far [$next getITerms] {
                if {[[[$far getInst] getMaster] isBlock]} {
                    lappend found $far
                }
            }
        }
    }
    return $found
}

# Layer and box of a copy pin, in column coordinates.
proc pin_shape {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [$iterm getBBox]
            return [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    error "pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
}

# Nearest track of a layer to a coordinate, along the layer's track axis.
proc snap {layer_name axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set best [lindex $positions 0]
    foreach position $positions {
        if {abs($position - $value) < abs($best - $value)} {
            set best $position
        }
    }
    return $best
}

# COLUMN PINS
# Each column pin faces the copy pin that it serves, on the same layer and at
# the same offset, so its port buffer sits in the strip between the two and
# the wire runs straight. Each pin is snapped to the nearest track, and the
# column's tracks include those of every copy.
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set iterms [copy_pins_of $bterm]
    if {![llength $iterms]} {
        error "pins: $name reaches no copy"
    }

    # Shared ports (clk, rst_n, scan_en) take the middle copy's pin.
    set chosen [lindex $iterms 0]
    foreach iterm $iterms {
        if {[[$iterm getInst] getName] eq "u_plane1"} {
            set chosen $iterm
        }
    }
    lassign [pin_shape $chosen] layer x0 y0 x1 y1
    set copy_box [[$chosen getInst] getBBox]
    set width [um [[$tech findLayer $layer] getWidth]]
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {($y0 + $y1) / 2}]
    if {$x0 == [$copy_box xMin]} {
        set y [um [snap $layer y $center_y]]
        set location [list [expr {[um [$die xMin]] + $pin_length / 2}] $y]
        set size [list $pin_length $width]
    } elseif {$x1 == [$copy_box xMax]} {
        set y [um [snap $layer y $center_y]]
        set location [list [expr {[um [$die xMax]] - $pin_length / 2}] $y]
        set size [list $pin_length $width]
    } elseif {$y1 == [$copy_box yMax]} {
        set x [um [snap $layer x $center_x]]
        set location [list $x [expr {[um [$die yMax]] - $pin_length / 2}]]
        set size [list $width $pin_length]
    } elseif {$y0 == [$copy_box yMin]} {
        set x [um [snap $layer x $center_x]]
        set location [list $x [expr {[um [$die yMin]] + $pin_length / 2}]]
        set size [list $width $pin_length]
    } else {
        error "pins: [[$chosen getInst] getName]/[[$chosen getMTerm] getName] is on no edge of its copy"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
}
puts "pins: $placed column pins placed against their copy pins"

# SUPPLY STRAPS AT THE EDGE PINS
# The grid's M6 straps run out to the west and east die edges through the
# strips, where the pins of those edges lie on M6 too: the first routed
# column had 100 such shorts. Each strap that a pin would touch is cut back
# to the pin's spacing, and the vias in the cut part go with it.
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box xMin] == [$die xMin] || [$pin_box xMax] == [$die xMax]} {
                lappend edge_pins [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            }
        }
    }
}
set cuts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set layer_name [$layer getName]
            set spacing [expr {[$layer getSpacing] + [$layer getWidth]}]
            set keep_x0 [$box xMin]
            set keep_x1 [$box xMax]
            foreach pin $edge_pins {
                lassign $pin pin_layer x0 y0 x1 y1
                if {$pin_layer ne $layer_name} continue
                if {[$box yMin] >= $y1 + $spacing || [$box yMax] <= $y0 - $spacing} continue
                if {$x0 == [$die xMin] && $keep_x0 < $x1 + $spacing} {
                    set keep_x0 [expr {$x1 + $spacing}]
                } elseif {$x1 == [$die xMax] && $keep_x1 > $x0 - $spacing} {
                    set keep_x1 [expr {$x0 - $spacing}]
                }
            }
            if {$keep_x0 != [$box xMin] || $keep_x1 != [$box xMax]} {
                lappend cuts [list $swire $box $layer $keep_x0 $keep_x1]
            }
        }
    }
}
set removed_vias 0
foreach cut $cuts {
    lassign $cut swire box layer keep_x0 keep_x1
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set vias {}
    foreach via [$swire getWires] {
        if {![$via isVia]} continue
        if {[$via yMax] <= $y0 || [$via yMin] >= $y1} continue
        if {([$via xMin] < $keep_x0 && [$via xMax] > $x0) || ([$via xMax] > $keep_x1 && [$via xMin] < $x1)} {
            lappend vias $via
        }
    }
    foreach via $vias {
        odb::dbSBox_destroy $via
        incr removed_vias
    }
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $keep_x0 $y0 $keep_x1 $y1 $shape
}
puts "pins: [llength $cuts] supply straps cut back from edge pins, $removed_vias vias removed"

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
# to 2 um from the pin, and the vias to it in the cut part go with it. Cut
# back to the pin's spacing alone, the straps left the signal wires no room
# to leave their pins (404 routing markers).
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
set clearance [expr {2 * [$block getDbUnitsPerMicron]}]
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
                if {$x0 == [$die xMin] && $keep_x0 < $x1 + $clearance} {
                    set keep_x0 [expr {$x1 + $clearance}]
                } elseif {$x1 == [$die xMax] && $keep_x1 > $x0 - $clearance} {
                    set keep_x1 [expr {$x0 - $clearance}]
                }
            }
            if {$keep_x0 != [$box xMin] || $keep_x1 != [$box xMax]} {
                lappend cuts [list $swire $box $layer $keep_x0 $keep_x1]
            }
        }
    }
}
# Every change is collected first and made at the end, since a strap can be
# both cut and a piece inside another strap's cut part.
set doomed {}
set supply_pins {}
set keeps {}
foreach cut $cuts {
    lassign $cut swire box layer keep_x0 keep_x1
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set others {}
    foreach net_swire [[$swire getNet] getSWires] {
        lappend others {*}[$net_swire getWires]
    }
    foreach other $others {
        if {$other eq $box || [$other yMax] <= $y0 || [$other yMin] >= $y1} continue
        if {[$other isVia]} {
            set via_def [$other getTechVia]
            if {$via_def eq "NULL"} {
                set via_def [$other getBlockVia]
            }
            if {[$via_def getBottomLayer] ne $layer && [$via_def getTopLayer] ne $layer} continue
            if {([$other xMin] < $keep_x0 && [$other xMax] > $x0) || ([$other xMax] > $keep_x1 && [$other xMin] < $x1)} {
                dict set doomed $other via
            }
        } elseif {[$other getTechLayer] eq $layer && ([$other xMax] <= $keep_x0 || [$other xMin] >= $keep_x1)} {
            # a piece of the same strap wholly in the cut part
            dict set doomed $other piece
        }
    }
    # the grid's own pin where the strap met the die edge
    foreach bpin [[$block findBTerm [[$swire getNet] getName]] getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box getTechLayer] ne $layer || [$pin_box yMax] <= $y0 || [$pin_box yMin] >= $y1} continue
            if {[$pin_box xMax] <= $keep_x0 || [$pin_box xMin] >= $keep_x1} {
                dict set supply_pins $pin_box 1
            }
        }
    }
    dict set doomed $box strap
    lappend keeps [list $box $swire $layer $keep_x0 $y0 $keep_x1 $y1 [$box getWireShapeType]]
}
set new_shapes {}
foreach keep $keeps {
    lassign $keep box swire layer x0 y0 x1 y1 shape
    if {[dict get $doomed $box] eq "strap" && $x0 < $x1} {
        lappend new_shapes [list $swire $layer $x0 $y0 $x1 $y1 $shape]
    }
}
set removed_vias 0
dict for {shape kind} $doomed {
    if {$kind eq "via"} {
        incr removed_vias
    }
    odb::dbSBox_destroy $shape
}
foreach pin_box [dict keys $supply_pins] {
    odb::dbBox_destroy $pin_box
}
foreach shape $new_shapes {
    lassign $shape swire layer x0 y0 x1 y1 type
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
}
puts "pins: [llength $cuts] supply straps cut back from edge pins, $removed_vias vias and [dict size $supply_pins] supply pin shapes removed"

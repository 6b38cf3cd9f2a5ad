set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set database [file join $::env(RESULTS_DIR) $stage.odb]
if {[info exists ::env(PICTURE_DB)]} {
    set database $::env(PICTURE_DB)
}
set boxes_file [file rootname $database].boxes.tsv
if {[info exists ::env(PICTURE_BOXES)]} {
    set boxes_file $::env(PICTURE_BOXES)
}
if {![file readable $database]} {
    error "place_picture: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "place_picture: no block in $database"
}

set unit [$block getDbUnitsPerMicron]
set out [open $boxes_file w]
set die [$block getDieArea]
puts $out "database\t[$block getName]\t$database"
puts $out "die\tdie\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$unit"

# CELLS BY UNIT
# A unit is the first level of hierarchy; names such as clkbuf_0_u_x\/y
# carry an escaped slash and stay at the top level.
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    } elseif {[regexp {^([^/\\]+)/} $name -> top]} {
        set kind $top
    } else {
        set kind top
    }
    set box [$inst getBBox]
    puts $out "$kind\t$name\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    incr placed
}
if {$unplaced} {
    puts "place_picture: $unplaced of [expr {$placed + $unplaced}] cells are not placed and are left out"
}

# PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin\t[$bterm getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        }
    }
}

# CLOCK TRUNK
# The tree is followed from the clk port through buffers, inverters and
# clock gates. A net whose loads are all such cells is part of the trunk
# and is drawn as a star from its driver; a net that reaches a register or
# a macro is a leaf and is not drawn.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "place_picture: no clk port in $database"
}
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
puts $out "clock\t[$clock_port getName]\t$port_x\t$port_y\t$port_x\t$port_y"

set queue [list [$clock_port getNet]]
set visited [dict create]
set tree_cells [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1

    set driver_x $port_x
    set driver_y $port_y
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal]} {
            set driver_x $x
            set driver_y $y
            continue
        }

        # Dummy loads from the tree build have no output net.
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
        if {![llength $outputs]} continue
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            set leaf 1
            continue
        }
        lappend queue {*}$outputs
        if {![$inst isPlaced]} continue
        lappend loads $x $y
        dict set tree_cells [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    if {$leaf} continue
    foreach {x y} $loads {
        puts $out "trunk\t[$net getName]\t$driver_x\t$driver_y\t$x\t$y"
    }
}
dict for {name box} $tree_cells {
    puts $out "tree\t$name\t[join $box \t]"
}
close $out
puts "place_picture: [dict size $tree_cells] clock cells, [dict size $visited] clock nets, $boxes_file"

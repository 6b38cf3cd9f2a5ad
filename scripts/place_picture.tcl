set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db [file join $::env(RESULTS_DIR) $stage.odb]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open [file join $::env(RESULTS_DIR) $stage.boxes.tsv] w]
set die [$block getDieArea]
puts $out "die\tdie\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$unit"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        # Fill cells cover the free rows of a finished layout.
        continue
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|gate_delay|sram_clkbuf)} $name]} {
        set kind clock
    } elseif {[regexp {^([^/]+)/} $name -> top]} {
        set kind $top
    } else {
        set kind top
    }
    set box [$inst getBBox]
    puts $out "$kind\t$name\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin\t[$bterm getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        }
    }
}
close $out

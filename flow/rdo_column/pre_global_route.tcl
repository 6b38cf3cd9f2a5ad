# NO M7 AT THE WEST AND EAST EDGES
# The column's west and east pins lie on M4 and M6, facing the copies' pins.
# On the column of the ECO database the router left three input nets
# (in_data[137], [169], [177]) with a jog from the M6 pin up to M7 and back
# 0.2 um inside the die edge, whose two VIA67 cuts stood 36 nm apart, under
# the 45 nm of V6.S.1-2-3, a spacing that its own rules do not hold
# (sign-off drc). No signal pin of those edges is on M7, so M7 is blocked
# for signal routing along both edges, 1 um deep.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M7]
if {$layer eq "NULL"} {
    error "pre_global_route: no layer M7"
}
set depth [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} continue
            if {[$box xMin] < [$die xMin] + $depth || [$box xMax] > [$die xMax] - $depth} {
                error "pre_global_route: [$bterm getName] has an M7 pin within 1 um of the west or east edge"
            }
        }
    }
}
odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]
odb::dbObstruction_create $block $layer [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax]
puts "pre_global_route: M7 blocked for signals within 1 um of the west and east edges"

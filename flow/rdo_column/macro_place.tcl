# COPIES
# u_plane0 is north and u_plane2 south, all R0, abutted with no gap, so that
# each pt_out pin of a copy lies on the pt_in pin of the copy below.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set strip [expr {round($::env(COLUMN_STRIP_UM) * $unit)}]
set die [$block getDieArea]

foreach plane {0 1 2} {
    set inst [$block findInst u_plane$plane]
    if {$inst eq "NULL"} {
        error "macro_place: no instance u_plane$plane"
    }
    set master [$inst getMaster]
    set x [expr {[$die xMin] + $strip}]
    set y [expr {[$die yMin] + $strip + (2 - $plane) * [$master getHeight]}]
    place_macro -macro_name u_plane$plane -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

set top [expr {[$die yMin] + $strip + 3 * [[[$block findInst u_plane0] getMaster] getHeight] + $strip}]
if {$top != [$die yMax]} {
    error "macro_place: copies and strips end at [expr {double($top) / $unit}] um, die at [expr {double([$die yMax]) / $unit}] um"
}

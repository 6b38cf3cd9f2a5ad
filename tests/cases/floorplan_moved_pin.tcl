# Moves pt_out_data[5] four M5 tracks east, so it no longer lines up with
# its twin pt_in_data[5].
set block [ord::get_db_block]
set bterm [$block findBTerm {pt_out_data[5]}]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shift [expr {4 * [$layer getPitch]}]
    set x0 [expr {[$box xMin] + $shift}]
    set y0 [$box yMin]
    set x1 [expr {[$box xMax] + $shift}]
    set y1 [$box yMax]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer $x0 $y0 $x1 $y1
}

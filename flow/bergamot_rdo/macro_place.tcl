source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]

# SRAM COLUMN
# Each set lies flush with the east edge, the 256x32 outermost and the
# 256x64 one channel west of it. All pins face west, toward the logic.
set core [[rdo::block] getCoreArea]
set track_y [rdo::dbu 0.048]
set site_x [rdo::dbu 0.054]

foreach set_index {0 1} srams [rdo::sram_sets] {
    lassign $srams low high
    set high_width [[$high getMaster] getWidth]
    set low_width [[$low getMaster] getWidth]
    set height [[$high getMaster] getHeight]

    set high_x [expr {([$core xMax] - $high_width) / $site_x * $site_x}]
    set low_x [expr {($high_x - [rdo::dbu $rdo::channel_um] - $low_width) / $site_x * $site_x}]
    if {$set_index == 0} {
        set y [expr {([$core yMax] - $height) / $track_y * $track_y}]
    } else {
        set y [expr {([$core yMin] + $track_y - 1) / $track_y * $track_y}]
    }

    foreach inst [list $low $high] x [list $low_x $high_x] {
        place_macro -macro_name [$inst getName] -location [list [rdo::um $x] [rdo::um $y]] -orientation R0 -exact
        $inst setPlacementStatus FIRM
    }

    # Routing channel
    # The 256x32 pins face the back of the 256x64, so global placement keeps
    # the channel between them free. The blockage is soft because the
    # detailed placer takes a partial one as hard, and the hold buffers of
    # those pins must still be placed there.
    set channel_x0 [expr {$low_x + $low_width}]
    set channel_y0 $y
    create_blockage -region [list [rdo::um $channel_x0] [rdo::um $channel_y0] [rdo::um $high_x] [rdo::um [expr {$y + $height}]]] -soft
}

source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]

# Pins go on the track grid after the power grid exists, so that every pin
# can be kept clear of the straps that the grid really drew.
set die [[rdo::block] getDieArea]
set corner [rdo::dbu $rdo::pin_corner_um]
set tech [[ord::get_db] getTech]

proc place_edge_pins {names layers axis lo hi edge} {
    set tech [[ord::get_db] getTech]
    set die [[rdo::block] getDieArea]
    set layer_count [llength $layers]
    set per_layer {}
    foreach layer $layers {
        lappend per_layer {}
    }
    foreach name $names index [lsearch -all $names *] {
        set slot [expr {$index % $layer_count}]
        lset per_layer $slot [concat [lindex $per_layer $slot] [list $name]]
    }
    foreach layer $layers group $per_layer {
        set width [rdo::um [[$tech findLayer $layer] getWidth]]
        set positions [rdo::spread [rdo::free_tracks $layer $axis $lo $hi] [llength $group]]
        foreach name $group position $positions {
            set half [expr {$rdo::pin_length_um / 2}]
            switch $edge {
                north { set location [list [rdo::um $position] [expr {[rdo::um [$die yMax]] - $half}]]; set size [list $width $rdo::pin_length_um] }
                south { set location [list [rdo::um $position] [expr {[rdo::um [$die yMin]] + $half}]]; set size [list $width $rdo::pin_length_um] }
                east  { set location [list [expr {[rdo::um [$die xMax]] - $half}] [rdo::um $position]]; set size [list $rdo::pin_length_um $width] }
                west  { set location [list [expr {[rdo::um [$die xMin]] + $half}] [rdo::um $position]]; set size [list $rdo::pin_length_um $width] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        }
    }
}

# WEST EDGE
# North to south: the input link, then clock, reset and scan enable near the
# middle, then the rest of the link and the scan chains.
set west_north [rdo::bits {in_valid 0 in_ready 0 in_data 96}]
set west_rest [concat [list clk rst_n scan_en] [lrange $west_north 50 end] [rdo::bits {scan_in 8 scan_out 8}]]
set west_north [lrange $west_north 0 49]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
place_edge_pins [lreverse $west_north] {M4 M6} y $middle [expr {[$die yMax] - $corner}] west
place_edge_pins [lreverse $west_rest] {M4 M6} y [expr {[$die yMin] + $corner}] [expr {$middle - 1}] west

# EAST EDGE
# Records and the residual link leave between the two SRAM sets.
lassign [rdo::sram_sets] north_set south_set
set halo [rdo::dbu 1.08]
set gap_lo [expr {[lindex [rdo::box_of [lindex $south_set 1]] 3] + $halo}]
set gap_hi [expr {[lindex [rdo::box_of [lindex $north_set 1]] 1] - $halo}]
set east_order [rdo::bits {rec_valid 0 rec_data 48 res_valid 0 res_data 52 res_ready 0}]
place_edge_pins [lreverse $east_order] {M4 M6} y $gap_lo $gap_hi east

# NORTH AND SOUTH EDGES
# The pass-through crosses over the SRAM column. Each pt_in bit has its
# pt_out twin on the same layer at the same x, so abutted copies connect.
set column_lo [expr {[lindex [rdo::box_of [lindex $north_set 0]] 0] + $corner}]
set column_hi [expr {[$die xMax] - $corner}]
set north_order [rdo::bits {pt_in_data 256 pt_in_side 8} 1]
set south_order [rdo::bits {pt_out_data 256 pt_out_side 8} 1]
place_edge_pins $north_order {M5 M7} x $column_lo $column_hi north
place_edge_pins $south_order {M5 M7} x $column_lo $column_hi south

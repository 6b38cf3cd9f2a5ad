source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# COPY TRACKS
# A copy is 158.22 um tall, which is no multiple of the M4 and M6 pitches,
# so the copies above u_plane2 have their horizontal pins 12 and 24 nm off
# the column's tracks. The router then finds no access point on the clk pins
# (DRT-0073). Each copy's own tracks are added as further patterns.
lassign $::env(COLUMN_COPY_SIZE) copy_width copy_height
set strip $::env(COLUMN_STRIP_UM)
foreach {layer pitch offset} {M4 0.048 0.012 M6 0.064 0.016} {
    set shifts {}
    foreach plane {0 1 2} {
        set origin [expr {$strip + (2 - $plane) * $copy_height}]
        set shift [expr {round(fmod($origin, $pitch) * 1000.0)}]
        if {$shift != 0 && $shift != round($pitch * 1000.0) && $shift ni $shifts} {
            lappend shifts $shift
        }
    }
    foreach shift $shifts {
        make_tracks $layer -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {$offset + $shift / 1000.0}] -y_pitch $pitch
        puts "make_tracks: $layer pattern shifted by $shift nm for the copies"
    }
}

#!/usr/bin/env tclsh
if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: check_twins.tcl LEF \[MACRO\]"
    exit 2
}
set lef_file [lindex $argv 0]
set macro [expr {[llength $argv] == 2 ? [lindex $argv 1] : "bergamot_rdo"}]
if {![file readable $lef_file]} {
    puts "FAIL read: cannot read $lef_file"
    exit 1
}

# READ THE MACRO
# Keeps the outline and, for each signal pin, its rectangles as {layer x0 y0 x1 y1}.
set handle [open $lef_file]
set lines [split [read $handle] "\n"]
close $handle

set inside 0
set width ""
set height ""
set pin ""
set layer ""
array set shapes {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {!$inside} {
        if {$keyword eq "MACRO" && [lindex $words 1] eq $macro} {
            set inside 1
        }
        continue
    }
    switch -- $keyword {
        END {
            if {[lindex $words 1] eq $macro} break
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            }
        }
        SIZE {
            set width [lindex $words 1]
            set height [lindex $words 3]
        }
        PIN {
            set pin [lindex $words 1]
            set shapes($pin) {}
        }
        OBS {
            set pin ""
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne ""} {
                lappend shapes($pin) [list $layer {*}[lrange $words 1 4]]
            }
        }
    }
}
if {!$inside || $width eq ""} {
    puts "FAIL read: no macro $macro with a SIZE in $lef_file"
    exit 1
}

# EDGE PINS
# A pin belongs to an edge when one of its rectangles touches that edge.
set epsilon 0.0005
proc edge_of {rects width height} {
    global epsilon
    foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {abs($y1 - $height) < $epsilon} { return [list north $rect] }
        if {abs($y0) < $epsilon} { return [list south $rect] }
    }
    return {}
}
set north {}
set south {}
foreach pin [lsort -dictionary [array names shapes]] {
    set found [edge_of $shapes($pin) $width $height]
    if {![llength $found]} continue
    lassign $found edge rect
    dict set $edge $pin $rect
}
if {![dict size $north]} {
    puts "FAIL read: $macro has no pin on its north edge"
    exit 1
}

# TWINS
# A north input pt_in_NAME has its twin pt_out_NAME on the south edge, on
# the same layer, at the same x and with the same width.
set failures 0
set checked 0
dict for {pin rect} $north {
    if {![regsub {^pt_in_} $pin pt_out_ twin]} {
        puts "FAIL north: $pin is on the north edge but is no pass-through input"
        incr failures
        continue
    }
    if {![dict exists $south $twin]} {
        puts "FAIL twin: $pin has no twin $twin on the south edge"
        incr failures
        continue
    }
    lassign $rect layer x0 y0 x1 y1
    lassign [dict get $south $twin] twin_layer twin_x0 twin_y0 twin_x1 twin_y1
    set problems {}
    if {$layer ne $twin_layer} {
        lappend problems "layer $layer against $twin_layer"
    }
    if {abs($x0 - $twin_x0) > $epsilon} {
        lappend problems "x $x0 against $twin_x0"
    }
    if {abs(($x1 - $x0) - ($twin_x1 - $twin_x0)) > $epsilon} {
        lappend problems [format "width %.3f against %.3f" [expr {$x1 - $x0}] [expr {$twin_x1 - $twin_x0}]]
    }
    if {[llength $problems]} {
        puts "FAIL twin: $pin and $twin differ in [join $problems {, }]"
        incr failures
    }
    incr checked
}
dict for {pin rect} $south {
    if {![regsub {^pt_out_} $pin pt_in_ twin] || ![dict exists $north $twin]} {
        puts "FAIL south: $pin has no twin on the north edge"
        incr failures
    }
}

if {$failures} {
    puts "FAIL twins: $failures faults among [dict size $north] north and [dict size $south] south pins of $macro"
    exit 1
}
puts "PASS twins: $checked north pins of $macro have their south twin on the same layer, x and width"

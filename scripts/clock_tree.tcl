set insertion_limit 350.0
set skew_limit 80.0

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set odb_file [file join $::env(RESULTS_DIR) $stage.odb]
if {[info exists ::env(CLOCK_ODB)]} {
    set odb_file $::env(CLOCK_ODB)
}
if {![file exists $odb_file]} {
    error "clock_tree: missing $odb_file"
}

# SLOW CORNER ALONE
# One corner is loaded, so no latency of the fast corner mixes in.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $odb_file
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed stage has its extracted SPEF beside it; earlier stages are
# estimated from placement.
set spef [file join $::env(RESULTS_DIR) $stage.spef]
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as M5 and M6"
}
if {[info exists ::env(CLOCK_TREE_CASE)]} {
    source $::env(CLOCK_TREE_CASE)
}

# SINK ARRIVALS
# Every register and SRAM clock pin that the clock reaches counts, behind
# clock gates too.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        lappend unclocked $name
        continue
    }
    dict set arrivals $name $arrival
}
if {![dict size $arrivals]} {
    error "clock_tree: no clock pin has an arrival"
}

set latest {}
set earliest {}
dict for {name arrival} $arrivals {
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list $name $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list $name $arrival]
    }
}
set insertion [lindex $latest 1]
set skew [expr {$insertion - [lindex $earliest 1]}]
set total 0.0
dict for {name arrival} $arrivals {
    set total [expr {$total + $arrival}]
}
set mean [expr {$total / [dict size $arrivals]}]

puts [format "clock_tree: %s, slow corner, parasitics %s" $stage $parasitics]
puts [format "clock_tree: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps" \
    [dict size $arrivals] [lindex $earliest 1] $insertion $mean]
puts [format "clock_tree: earliest %s, latest %s" [lindex $earliest 0] [lindex $latest 0]]

# GATED SUBTREES
# Each register is traced back through the tree's buffers to its clock gate,
# so that late pins can be told apart by the gate above them.
proc clock_source_gate {pin} {
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -of_objects $input]
    }
    return ""
}

set gate_arrivals {}
set ungated {}
dict for {name arrival} $arrivals {
    set gate [clock_source_gate [get_pins $name]]
    if {$gate eq ""} {
        lappend ungated $arrival
    } else {
        dict lappend gate_arrivals $gate $arrival
    }
}
set gate_rows {}
dict for {gate values} $gate_arrivals {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set clock_pin [get_pins $gate/CLK]
    lappend gate_rows [list $gate [get_property $clock_pin arrival_max_rise] \
        [expr {$sum / [llength $values]}] [lindex $values end] [llength $values]]
}
set ungated [lsort -real $ungated]
if {[llength $ungated]} {
    puts [format "clock_tree: %d ungated pins, %.1f to %.1f ps, median %.1f ps" [llength $ungated] \
        [lindex $ungated 0] [lindex $ungated end] [lindex $ungated [expr {[llength $ungated] / 2}]]]
}
puts [format "clock_tree: %d clock gates; the ten with the latest register (CLK arrival, mean, latest, registers):" [llength $gate_rows]]
foreach row [lrange [lsort -real -decreasing -index 3 $gate_rows] 0 9] {
    puts [format "clock_tree:   %-50s %7.1f %7.1f %7.1f %5d" {*}$row]
}

set failures 0
if {[llength $unclocked]} {
    incr failures
    puts "FAIL unclocked: [llength $unclocked] clock pins with no arrival, first [lindex $unclocked 0]"
} else {
    puts "PASS unclocked: every clock pin has an arrival"
}
if {$insertion > $insertion_limit} {
    incr failures
    puts [format "FAIL insertion: %.1f ps, over %.0f ps" $insertion $insertion_limit]
} else {
    puts [format "PASS insertion: %.1f ps, limit %.0f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    incr failures
    puts [format "FAIL skew: %.1f ps, over %.0f ps" $skew $skew_limit]
} else {
    puts [format "PASS skew: %.1f ps, limit %.0f ps" $skew $skew_limit]
}
if {$failures} {
    exit 1
}

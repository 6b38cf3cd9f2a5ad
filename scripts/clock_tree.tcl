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

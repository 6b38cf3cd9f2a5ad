# Block figures for the Liberty views, in ps, from the block's own STA in
# the session at hand. views.tcl calibrates each view to them after
# write_timing_model, and compare_views.tcl reads the written view back with
# its own Liberty reader and compares it with them in a session of its own.
#
# Every figure counts from the block's pins, as the view does. An input
# margin takes off the port's own arrival, so neither the SDC's input delay
# nor its reference register matters. Clock uncertainty is left out, since
# the top applies its own to the view.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc starts_at_port {end} {
    set start [[[$end path] start_path] pin]
    return [expr {[llength [get_ports -quiet [get_full_name $start]]] == 1}]
}

# Worst setup (max) or hold (min) requirement at an input for a rising or
# falling edge at the port, in ps, or empty where no check is reached.
proc input_margin {port edge side} {
    set worst ""
    set ends [find_timing_paths -${edge}_from $port -path_delay $side \
        -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        if {![$end is_check] && ![$end is_path_delay]} continue
        set path [$end path]
        set through [expr {[$path arrival] - [[$path start_path] arrival]}]
        if {$side eq "max"} {
            set margin [ps [expr {$through + [$end margin] - [$end target_clk_delay]}]]
        } else {
            set margin [ps [expr {[$end target_clk_delay] + [$end margin] - $through}]]
        }
        if {$worst eq "" || $margin > $worst} {
            set worst $margin
        }
    }
    return $worst
}

# Latest (max) or earliest (min) arrival of a rising or falling edge at an
# output, from the rising clock edge at clk, in ps.
proc output_arrival {port edge side} {
    set found ""
    set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20]
    foreach end $ends {
        if {[starts_at_port $end]} continue
        set arrival [ps [[$end path] arrival]]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    return $found
}

# Earliest (min) or latest (max) arrival of a clock edge at the register
# clock pins, from that edge at clk, in ps.
proc clock_latency {edge side} {
    set edge_time [[sta::find_clock clk] time $edge]
    set found ""
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set latency [ps [expr {[[$paths next] arrival] - $edge_time}]]
            if {$found eq "" || ($side eq "max" ? $latency > $found : $latency < $found)} {
                set found $latency
            }
        }
        $paths finish
    }
    return $found
}

# CALIBRATION
# write_timing_model leaves out the SDC's timing derates (5% on cells and
# nets, 10% on the SRAMs), and its clock-to-output values run later than
# STA's. A view is therefore rewritten in place: each setup and hold
# constraint and each clock latency takes the block's figure, and each
# clock-to-output table is moved by the difference at the SDC's load on
# the port (to the block's figure taken back by a top's late derate, see
# below), so that its slope over load stays the model's. Values without
# a block path are left as written. Returns the number of values changed.
proc view_linear {index values point} {
    set count [llength $index]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set low 0
    while {$low < $count - 2 && $point > [lindex $index [expr {$low + 1}]]} {
        incr low
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index [expr {$low + 1}]]
    set y0 [lindex $values $low]
    set y1 [lindex $values [expr {$low + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# A top derates a copy's clock-to-output arcs as cell delays, early and
# late, as rdo_column.sdc does for every cell; sign-off wants 5% on every
# cell. Timing checks and clock latency arcs it does not derate. So a
# view's clock-to-output delay is the block's latest arrival taken back by
# the late derate, and a top that derates it reads the block's figure.
# compare_views.tcl checks that rdo_column.sdc derates by these factors.
set view_top_derate_early 0.95
set view_top_derate_late 1.05

# The block figures of every arc that a view of this block can hold, as a
# dict keyed by pin, timing type and table. They are collected before
# write_timing_model, which leaves the session without the SDC's derates.
proc collect_view_figures {} {
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name eq "clk" || $direction in {power ground}} continue
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                dict set figures $name setup_rising ${edge}_constraint [input_margin $port $edge max]
                dict set figures $name hold_rising ${edge}_constraint [input_margin $port $edge min]
            } elseif {$direction eq "output"} {
                set latest [output_arrival $port $edge max]
                dict set figures $name rising_edge cell_$edge \
                    [expr {$latest eq "" ? "" : $latest / $::view_top_derate_late}]
                dict set figures $name load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
            }
        }
    }
    foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
        foreach edge {rise fall} {
            dict set figures clk $type cell_$edge [clock_latency $edge $side]
        }
    }
    return $figures
}

proc calibrate_view {file figures} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set templates {}
    set template ""
    set pin ""
    set type ""
    set table ""
    set index {}
    set changed 0
    set kept 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> name]} {
            set template $name
        } elseif {$template ne "" && [regexp {^\s*variable_1\s*:\s*(\S+);} $line -> variable]} {
            dict set templates $template $variable
            set template ""
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(([^)]*)\)} $line -> table table_template]} {
            set index {}
            if {$table_template ne "scalar" && $table in {cell_rise cell_fall}} {
                if {![dict exists $templates $table_template] ||
                    [dict get $templates $table_template] ne "total_output_net_capacitance"} {
                    error "view calibration: $pin $table uses template $table_template, not one over output load"
                }
            }
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers] &&
                  $type in {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} &&
                  $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
            set values [split [string map {" " ""} $numbers] ,]
            if {![dict exists $figures $pin $type $table]} {
                error "view calibration: no block figure was collected for $pin $type $table"
            }
            set block [dict get $figures $pin $type $table]
            if {$block eq ""} {
                incr kept
            } elseif {[llength $values] == 1} {
                set line [format {%svalues("%.5f");} $indent $block]
                incr changed
            } else {
                if {[llength $index] != [llength $values]} {
                    error "view calibration: $pin $table has [llength $values] values on [llength $index] loads"
                }
                set load [dict get $figures $pin load]
                set shift [expr {$block - [view_linear $index $values $load]}]
                set line [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
                incr changed
            }
        }
        lappend out $line
    }
    set handle [open $file w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "view calibration: [file tail $file]: $changed values set from the block's STA, $kept without a block path left as written"
    return $changed
}

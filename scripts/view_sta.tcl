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
# the port (to the block's figure taken back by a top's derate, see
# below), so that its slope over load stays the model's. A top counts the
# view pin's own capacitance into the net (1.4 fF on rec_valid, 12.3 fF on
# pt_out_side[7]), so the tables are moved at the SDC's load plus that
# capacitance. Values without a block path are left as written. Returns
# the number of values changed.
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
# view's clock-to-output delay is the block's arrival taken back by the
# top's derate, and a top that derates it reads the block's figure.
# compare_views.tcl checks that rdo_column.sdc derates by these factors.
set view_top_derate_early 0.95
set view_top_derate_late 1.05

# Each output carries two clock-to-output arcs, the latest arrival in the
# mode value late and the earliest in early. The block's min analysis reads
# the lower end of the Liberty pin capacitance ranges all along the clock
# tree and the output path, so one delay derated by 0.95 lies up to 33 ps
# after the earliest arrival. OpenSTA keeps arcs of different modes apart
# and, with no Liberty mode selected, times both, taking the later for
# setup and the earlier for hold. Arcs alike in type and mode it merges
# into the first.
set view_arrival_mode arrival
set view_arrival_values {early late}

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
                set earliest [output_arrival $port $edge min]
                dict set figures $name rising_edge_late cell_$edge \
                    [expr {$latest eq "" ? "" : $latest / $::view_top_derate_late}]
                dict set figures $name rising_edge_early cell_$edge \
                    [expr {$earliest eq "" ? "" : $earliest / $::view_top_derate_early}]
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

# Every clock-to-output group is written twice, once in each mode value,
# and the cell gets the mode's definition.
proc split_output_arcs {lines} {
    set out {}
    set group {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^(\s*)cell\s*\(} $line -> indent]} {
            lappend out $line
            lappend out "$indent  mode_definition ($::view_arrival_mode) \{"
            foreach value $::view_arrival_values {
                lappend out "$indent    mode_value ($value) \{" "$indent    \}"
            }
            lappend out "$indent  \}"
            continue
        }
        if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            lappend out $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} continue
        set type_line [lsearch -regexp $group {^\s*timing_type\s*:\s*rising_edge;}]
        if {$type_line < 0} {
            lappend out {*}$group
        } elseif {[lsearch -regexp $group {^\s*mode\s*\(}] >= 0} {
            error "view calibration: a clock-to-output arc already has a mode"
        } else {
            regexp {^(\s*)} [lindex $group $type_line] -> indent
            foreach value $::view_arrival_values {
                lappend out {*}[linsert $group [expr {$type_line + 1}] \
                    "${indent}mode ($::view_arrival_mode, \"$value\");"]
            }
        }
        set group {}
    }
    if {$depth != 0} {
        error "view calibration: a timing group has no end"
    }
    return $out
}

proc calibrate_view {file figures} {
    set handle [open $file]
    set lines [split_output_arcs [split [read $handle] "\n"]]
    close $handle
    set templates {}
    set template ""
    set pin ""
    set type ""
    set arc ""
    set pin_cap 0.0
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
            set arc ""
            set pin_cap 0.0
        } elseif {[regexp {^\s*capacitance\s*:\s*(\S+);} $line -> pin_cap]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
            set arc $type
        } elseif {[regexp {^\s*mode\s*\(\s*(\S+)\s*,\s*"(\S+)"\s*\);} $line -> definition value]} {
            set arc ${type}_$value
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
            if {![dict exists $figures $pin $arc $table]} {
                error "view calibration: no block figure was collected for $pin $arc $table"
            }
            set block [dict get $figures $pin $arc $table]
            if {$block eq ""} {
                incr kept
            } elseif {[llength $values] == 1} {
                set line [format {%svalues("%.5f");} $indent $block]
                incr changed
            } else {
                if {[llength $index] != [llength $values]} {
                    error "view calibration: $pin $table has [llength $values] values on [llength $index] loads"
                }
                set load [expr {[dict get $figures $pin load] + $pin_cap}]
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

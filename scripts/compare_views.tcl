source [file join [file dirname [info script]] view_session.tcl]

set corner $::env(VIEW_CORNER)
if {[info exists ::env(VIEW_FILE)] && $::env(VIEW_FILE) ne ""} {
    set view_file $::env(VIEW_FILE)
} else {
    set view_file [file join $::env(VIEW_DIR) bergamot_rdo_$corner.lib]
}
set tolerance 5.0

set failures 0
set fail_lines {}
proc fail {item message} {
    global failures fail_lines
    incr failures
    dict lappend fail_lines $item $message
}

# LIBERTY READER
# Groups, simple and complex attributes, as nested lists:
# {group NAME ARGS BODY}, {attr NAME VALUE}, {complex NAME ARGS}.
proc liberty_tokens {text} {
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text
    return [regexp -all -inline {"[^"]*"|[{}():;,]|[^\s{}():;,"]+} $text]
}

proc liberty_body {tokens indexName} {
    upvar $indexName index
    set body {}
    set count [llength $tokens]
    while {$index < $count} {
        set name [lindex $tokens $index]
        incr index
        if {$name eq "\}"} {
            return $body
        }
        set next [lindex $tokens $index]
        incr index
        if {$next eq ":"} {
            set value {}
            while {[lindex $tokens $index] ne ";"} {
                if {$index >= $count} {
                    error "attribute $name has no end"
                }
                lappend value [string trim [lindex $tokens $index] {"}]
                incr index
            }
            incr index
            lappend body [list attr $name [join $value " "]]
        } elseif {$next eq "("} {
            set arguments {}
            while {[lindex $tokens $index] ne ")"} {
                if {$index >= $count} {
                    error "group $name has no closing parenthesis"
                }
                set token [lindex $tokens $index]
                if {$token ne ","} {
                    lappend arguments [string trim $token {"}]
                }
                incr index
            }
            incr index
            set after [lindex $tokens $index]
            if {$after eq "\{"} {
                incr index
                lappend body [list group $name $arguments [liberty_body $tokens index]]
            } else {
                if {$after eq ";"} {
                    incr index
                }
                lappend body [list complex $name $arguments]
            }
        } else {
            error "unexpected '$next' after $name"
        }
    }
    return $body
}

proc attribute {body name} {
    foreach statement $body {
        if {[lindex $statement 0] eq "attr" && [lindex $statement 1] eq $name} {
            return [lindex $statement 2]
        }
    }
    return ""
}

proc numbers {text} {
    return [regexp -all -inline {[-+0-9.eE]+} $text]
}

# A table as {variables indices rows}, with the template's variables.
proc read_table {group templates} {
    lassign $group kind name arguments body
    set template [lindex $arguments 0]
    set variables {}
    set indices {}
    if {$template ne "scalar"} {
        if {![dict exists $templates $template]} {
            error "$name uses the unknown template $template"
        }
        lassign [dict get $templates $template] variables indices
    }
    set rows {}
    foreach statement $body {
        lassign $statement kind attribute values
        if {$kind ne "complex"} continue
        if {[regexp {^index_(\d)$} $attribute -> position]} {
            lset indices [expr {$position - 1}] [numbers [join $values " "]]
        } elseif {$attribute eq "values"} {
            foreach row $values {
                lappend rows [numbers $row]
            }
        }
    }
    return [list $variables $indices $rows]
}

proc read_template {body} {
    set variables {}
    set indices {}
    foreach statement $body {
        lassign $statement kind name value
        if {$kind eq "attr" && [regexp {^variable_(\d)$} $name]} {
            lappend variables $value
        } elseif {$kind eq "complex" && [regexp {^index_(\d)$} $name]} {
            lappend indices [numbers [join $value " "]]
        }
    }
    return [list $variables $indices]
}

# LINEAR INTERPOLATION
# view_linear (scripts/view_sta.tcl): outside the index the end segments
# are extended, as STA does.
proc evaluate {table point} {
    lassign $table variables indices rows
    if {[llength $variables] == 0} {
        return [lindex $rows 0 0]
    }
    set first [dict get $point [lindex $variables 0]]
    if {[llength $variables] == 1} {
        return [view_linear [lindex $indices 0] [lindex $rows 0] $first]
    }
    set second [dict get $point [lindex $variables 1]]
    set column {}
    foreach row $rows {
        lappend column [view_linear [lindex $indices 1] $row $second]
    }
    return [view_linear [lindex $indices 0] $column $first]
}

# VIEW
if {![file exists $view_file]} {
    error "compare_views: missing $view_file"
}
set handle [open $view_file]
set text [read $handle]
close $handle
set tokens [liberty_tokens $text]
set index 0
set library [liberty_body $tokens index]
set library_group [lindex $library 0]
if {[lindex $library_group 0] ne "group" || [lindex $library_group 1] ne "library"} {
    error "compare_views: $view_file holds no library group"
}
set library_body [lindex $library_group 3]
if {[attribute $library_body time_unit] ne "1ps"} {
    error "compare_views: time unit [attribute $library_body time_unit], expected 1ps"
}
set load_unit {}
foreach statement $library_body {
    if {[lindex $statement 0] eq "complex" && [lindex $statement 1] eq "capacitive_load_unit"} {
        set load_unit [lindex $statement 2]
    }
}
if {$load_unit ne {1 fF}} {
    error "compare_views: capacitive load unit '$load_unit', expected 1 fF"
}

set templates {}
set cell_body {}
foreach statement $library_body {
    lassign $statement kind name arguments body
    if {$kind ne "group"} continue
    if {$name eq "lu_table_template"} {
        dict set templates [lindex $arguments 0] [read_template $body]
    } elseif {$name eq "cell" && [lindex $arguments 0] eq "bergamot_rdo"} {
        set cell_body $body
    }
}
if {$cell_body eq ""} {
    error "compare_views: no cell bergamot_rdo in $view_file"
}

# Pins, also those inside bus groups, as {name direction timing_groups}.
proc view_pins {body} {
    set pins {}
    foreach statement $body {
        lassign $statement kind name arguments group_body
        if {$kind ne "group"} continue
        if {$name eq "bus"} {
            lappend pins {*}[view_pins $group_body]
        } elseif {$name eq "pin"} {
            set timings {}
            foreach item $group_body {
                if {[lindex $item 0] eq "group" && [lindex $item 1] eq "timing"} {
                    lappend timings [lindex $item 3]
                }
            }
            lappend pins [list [lindex $arguments 0] [attribute $group_body direction] $timings]
        }
    }
    return $pins
}

set arcs {}
foreach pin [view_pins $cell_body] {
    lassign $pin name direction timings
    if {$name in {VDD VSS}} continue
    if {[llength [get_ports -quiet [list $name]]] != 1} {
        fail parse "view pin $name is no port of the block"
        continue
    }
    foreach timing $timings {
        set type [attribute $timing timing_type]
        set related [attribute $timing related_pin]
        set tables {}
        foreach statement $timing {
            lassign $statement kind group_name
            if {$kind ne "group"} continue
            if {$group_name ni {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
                fail parse "$name $type: table $group_name is not compared"
                continue
            }
            dict set tables $group_name [read_table $statement $templates]
        }
        if {$type in {setup_rising hold_rising rising_edge} && $related ne "clk"} {
            fail parse "$name $type: related pin '$related', expected clk"
        } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $name ne "clk"} {
            fail parse "$name $type: clock tree path on a pin other than clk"
        } elseif {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            fail parse "$name: timing type '$type' is not compared"
        } elseif {[dict exists $arcs $name $type]} {
            fail parse "$name: two $type arcs"
        } else {
            dict set arcs $name $type $tables
        }
    }
}

# BLOCK STA
# The figures that the views are calibrated to (scripts/view_sta.tcl).
source [file join [file dirname [info script]] view_sta.tcl]

# TOP DERATES
# The column must derate cells by the factors that the views assume.
set column_sdc [expr {[info exists ::env(VIEW_COLUMN_SDC)] && $::env(VIEW_COLUMN_SDC) ne "" ?
    $::env(VIEW_COLUMN_SDC) : [file join [file dirname [info script]] .. constraints rdo_column.sdc]}]
set handle [open $column_sdc]
set column_text [read $handle]
close $handle
foreach {side factor} [list early $view_top_derate_early late $view_top_derate_late] {
    if {![regexp -line "^set_timing_derate -$side $factor -cell_delay\$" $column_text]} {
        fail parse "rdo_column.sdc does not derate every cell $side by $factor, as the views assume"
    }
}

# COMPARISON
set compared {}
set worst {}
proc judge {item name view block} {
    global tolerance compared worst
    dict incr compared $item
    set off [expr {abs($view - $block)}]
    if {![dict exists $worst $item] || $off > [lindex [dict get $worst $item] 0]} {
        dict set worst $item [list $off $name]
    }
    if {$off > $tolerance} {
        fail $item [format "%s: view %.2f ps, block %.2f ps, off %.2f ps" $name $view $block $off]
    }
}

proc view_value {arcs name type table point} {
    if {![dict exists $arcs $name $type $table]} {
        return ""
    }
    return [evaluate [dict get $arcs $name $type $table] $point]
}

proc compare_arc {item name type table point block {scale 1.0}} {
    global arcs
    set view [view_value $arcs $name $type $table $point]
    if {$view ne ""} {
        set view [expr {$view * $scale}]
    }
    if {$view eq "" && $block eq ""} {
        return
    }
    if {$view eq ""} {
        fail missing [format "%s: no %s %s in the view, block %.2f ps" $name $type $table $block]
    } elseif {$block eq ""} {
        fail missing [format "%s: %s %s in the view (%.2f ps) has no path in the block" $name $type $table $view]
    } else {
        judge $item "$name $table" $view $block
    }
}

# Delay tables are read at the SDC's load on the port and the slew that STA
# sees at clk. The constraint tables at the slews at clk and at the input.
set clock_slew [get_property [get_ports clk] slew_max]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || $direction in {power ground}} continue

    if {$direction eq "input"} {
        set point [dict create related_pin_transition $clock_slew \
            constrained_pin_transition [get_property $port slew_max]]
        foreach edge {rise fall} {
            compare_arc setup $name setup_rising ${edge}_constraint $point [input_margin $port $edge max]
            compare_arc hold $name hold_rising ${edge}_constraint $point [input_margin $port $edge min]
        }
    } elseif {$direction eq "output"} {
        set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        set point [dict create total_output_net_capacitance $load input_net_transition $clock_slew]
        foreach edge {rise fall} {
            set latest [output_arrival $port $edge max]
            set earliest [output_arrival $port $edge min]
            # A top derates the view's clock-to-output arcs as cell delays
            # (view_sta.tcl), late for setup and early for hold.
            compare_arc output_max $name rising_edge cell_$edge $point $latest $view_top_derate_late
            # The view keeps one delay per arc, which a top also uses for hold.
            if {$earliest ne "" && [dict exists $arcs $name rising_edge cell_$edge]} {
                judge output_min "$name cell_$edge" \
                    [expr {[view_value $arcs $name rising_edge cell_$edge $point] * $view_top_derate_early}] $earliest
            }
        }
    } else {
        fail parse "$name: direction $direction is not compared"
    }
}

foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
    foreach edge {rise fall} {
        compare_arc latency clk $type cell_$edge {} [clock_latency $edge $side]
    }
}

# REPORT
puts "compare_views: [file tail $view_file] against [file tail $view_db], corner $corner, parasitics $view_parasitics"
foreach item {parse missing setup hold output_max output_min latency} {
    set count [expr {[dict exists $compared $item] ? [dict get $compared $item] : 0}]
    if {[dict exists $fail_lines $item]} {
        set lines [dict get $fail_lines $item]
        foreach line [lrange $lines 0 19] {
            puts "FAIL $item: $line"
        }
        if {[llength $lines] > 20} {
            puts "FAIL $item: [expr {[llength $lines] - 20}] more"
        }
        if {$count > 0} {
            lassign [dict get $worst $item] off name
            puts [format "FAIL %s: %d of %d values over %.0f ps, worst %.2f ps (%s)" $item [llength $lines] $count $tolerance $off $name]
        }
    } elseif {$count > 0} {
        lassign [dict get $worst $item] off name
        puts [format "PASS %s: %d values within %.0f ps, worst %.2f ps (%s)" $item $count $tolerance $off $name]
    } elseif {$item in {parse missing}} {
        puts "PASS $item: every arc of the view read and matched to a block path"
    } else {
        fail $item "no value compared"
        puts "FAIL $item: no value compared"
    }
}
if {$failures} {
    puts "compare_views: $failures differences over $tolerance ps or unread arcs at $corner"
    exit 1
}
puts "compare_views: every arc within $tolerance ps at $corner"

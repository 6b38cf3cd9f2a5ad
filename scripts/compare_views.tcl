source [file join [file dirname [info script]] view_session.tcl]
source [file join [file dirname [info script]] view_sta.tcl]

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
            lappend pins [list [lindex $arguments 0] [attribute $group_body direction] $timings \
                [attribute $group_body capacitance]]
        }
    }
    return $pins
}

# Arcs are keyed by timing type and mode value. Clock-to-output arcs are
# also kept by port, every one of them, as a top times them all.
set arcs {}
set output_arcs {}
set pin_caps {}
foreach pin [view_pins $cell_body] {
    lassign $pin name direction timings capacitance
    dict set pin_caps $name [expr {[string is double -strict $capacitance] ? $capacitance : 0.0}]
    if {$name in {VDD VSS}} continue
    if {[llength [get_ports -quiet [list $name]]] != 1} {
        fail parse "view pin $name is no port of the block"
        continue
    }
    foreach timing $timings {
        set type [attribute $timing timing_type]
        set related [attribute $timing related_pin]
        set mode {}
        set tables {}
        foreach statement $timing {
            lassign $statement kind group_name arguments
            if {$kind eq "complex" && $group_name eq "mode"} {
                set mode $arguments
            }
            if {$kind ne "group"} continue
            if {$group_name ni {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
                fail parse "$name $type: table $group_name is not compared"
                continue
            }
            dict set tables $group_name [read_table $statement $templates]
        }
        set key [expr {$mode eq "" ? $type : "${type}_[lindex $mode 1]"}]
        if {$type in {setup_rising hold_rising rising_edge} && $related ne "clk"} {
            fail parse "$name $type: related pin '$related', expected clk"
        } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $name ne "clk"} {
            fail parse "$name $type: clock tree path on a pin other than clk"
        } elseif {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            fail parse "$name: timing type '$type' is not compared"
        } elseif {$mode ne "" && ($type ne "rising_edge" || [lindex $mode 0] ne $view_arrival_mode ||
                  [lindex $mode 1] ni $view_arrival_values)} {
            fail parse "$name $type: mode '$mode' is not compared"
        } else {
            if {[dict exists $arcs $name $key]} {
                fail parse "$name: two $type arcs in the same mode, of which a top reads only the first"
            }
            dict set arcs $name $key $tables
            if {$type eq "rising_edge"} {
                dict lappend output_arcs $name $tables
            }
        }
    }
}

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
set limits {}
proc judge {item name view block {limit ""} {sides {view block}}} {
    global tolerance compared worst limits
    if {$limit eq ""} {
        set limit $tolerance
    }
    dict set limits $item $limit
    dict incr compared $item
    set off [expr {abs($view - $block)}]
    if {![dict exists $worst $item] || $off > [lindex [dict get $worst $item] 0]} {
        dict set worst $item [list $off $name]
    }
    if {$off > $limit} {
        fail $item [format "%s: %s %.2f ps, %s %.2f ps, off %.2f ps" $name [lindex $sides 0] $view [lindex $sides 1] $block $off]
    }
}

proc view_value {arcs name type table point} {
    if {![dict exists $arcs $name $type $table]} {
        return ""
    }
    return [evaluate [dict get $arcs $name $type $table] $point]
}

# A top reads an output's latest arrival from the latest of its
# clock-to-output arcs and its earliest from the earliest, each derated as
# a cell delay (view_sta.tcl).
proc output_view {name table point side} {
    global output_arcs view_top_derate_early view_top_derate_late
    set delays {}
    if {[dict exists $output_arcs $name]} {
        foreach tables [dict get $output_arcs $name] {
            if {[dict exists $tables $table]} {
                lappend delays [evaluate [dict get $tables $table] $point]
            }
        }
    }
    if {![llength $delays]} {
        return ""
    } elseif {$side eq "max"} {
        return [expr {[tcl::mathfunc::max {*}$delays] * $view_top_derate_late}]
    }
    return [expr {[tcl::mathfunc::min {*}$delays] * $view_top_derate_early}]
}

proc compare_arc {item name type table point block} {
    global arcs
    compare_value $item $name $type $table [view_value $arcs $name $type $table $point] $block
}

proc compare_value {item name type table view block} {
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
# sees at clk, the load with the view pin's own capacitance, which a top
# counts into the net. The constraint tables at the slews at clk and at
# the input.
set clock_slew [get_property [get_ports clk] slew_max]
set output_points {}
set output_loads {}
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
        set pin_cap [expr {[dict exists $pin_caps $name] ? [dict get $pin_caps $name] : 0.0}]
        set point [dict create total_output_net_capacitance [expr {$load + $pin_cap}] input_net_transition $clock_slew]
        dict set output_points $name $point
        dict set output_loads $name $load
        foreach edge {rise fall} {
            foreach {item side} {output_max max output_min min} {
                compare_value $item $name rising_edge cell_$edge \
                    [output_view $name cell_$edge $point $side] [output_arrival $port $edge $side]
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

# TOP READING
# OpenSTA reads the view in a top of one copy, each output at the SDC's
# load and clk at the block's clock slew, with the top's cell derates. Its
# arrivals must be those that the reader above takes for a top. They
# differ where OpenSTA merges arcs that the reader keeps apart. The clock
# is propagated, as in sign-off: with an ideal clock OpenSTA takes the
# view's clock tree path off every clock-to-output arc.
set top_dir [file join $::env(OBJECTS_DIR) [file rootname [file tail $view_file]]_top_$corner]
file mkdir $top_dir
set buses {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
    if {$bit eq ""} {
        set bit -1
    }
    if {![dict exists $buses $base] || $bit > [lindex [dict get $buses $base] 1]} {
        dict set buses $base [list $direction $bit]
    }
}
set handle [open [file join $top_dir view_top.v] w]
puts $handle "module view_top ([join [dict keys $buses] {, }]);"
dict for {base shape} $buses {
    lassign $shape direction bit
    puts $handle [expr {$bit < 0 ? "  $direction $base;" : "  $direction \[$bit:0\] $base;"}]
}
puts $handle "  bergamot_rdo u_copy ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $handle "endmodule"
close $handle

set handle [open [file join $top_dir view_top.tcl] w]
puts $handle "read_liberty [list [file normalize $view_file]]"
puts $handle "read_verilog [list [file join $top_dir view_top.v]]"
puts $handle "link_design view_top"
puts $handle "set_cmd_units -time ps -capacitance fF"
puts $handle "create_clock -name clk -period 10000 \[get_ports clk\]"
puts $handle [format "set_input_transition %.5f \[get_ports clk\]" $clock_slew]
puts $handle "set_propagated_clock \[get_clocks clk\]"
dict for {name load} $output_loads {
    puts $handle [format "set_load %.5f \[get_ports {%s}\]" $load $name]
}
puts $handle "set_output_delay 0 -clock clk \[all_outputs\]"
puts $handle "set_timing_derate -early $view_top_derate_early -cell_delay"
puts $handle "set_timing_derate -late $view_top_derate_late -cell_delay"
puts $handle {# Pin arrivals are read only after a report has timed the design.
report_worst_slack -max
report_worst_slack -min
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            puts "arrival $name $side $edge [get_property [get_pins u_copy/$name] arrival_${side}_$edge]"
        }
    }
}}
close $handle

set top_read {}
if {[catch {exec sta -no_splash -exit [file join $top_dir view_top.tcl] 2>@1} top_log]} {
    fail reading "OpenSTA could not time the view in a top: [lindex [split $top_log \n] end]"
} else {
    foreach line [split $top_log "\n"] {
        if {[regexp {^arrival (\S+) (max|min) (rise|fall) (\S+)$} $line -> name side edge value]} {
            dict set top_read $name $side $edge $value
        }
    }
}
dict for {name point} $output_points {
    foreach side {max min} {
        foreach edge {rise fall} {
            set view [output_view $name cell_$edge $point $side]
            if {$view eq ""} continue
            if {![dict exists $top_read $name $side $edge] || ![string is double -strict [dict get $top_read $name $side $edge]]} {
                fail reading "$name $side $edge: no arrival from OpenSTA"
                continue
            }
            judge reading "$name cell_$edge $side" [dict get $top_read $name $side $edge] $view 0.05 {OpenSTA reader}
        }
    }
}

# REPORT
puts "compare_views: [file tail $view_file] against [file tail $view_db], corner $corner, parasitics $view_parasitics"
foreach item {parse missing setup hold output_max output_min latency reading} {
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
            puts [format "FAIL %s: %d of %d values over %g ps, worst %.2f ps (%s)" $item [llength $lines] $count [dict get $limits $item] $off $name]
        }
    } elseif {$count > 0} {
        lassign [dict get $worst $item] off name
        puts [format "PASS %s: %d values within %g ps, worst %.2f ps (%s)" $item $count [dict get $limits $item] $off $name]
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

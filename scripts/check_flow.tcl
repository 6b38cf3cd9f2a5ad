set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]
set odb_file [file join $::env(RESULTS_DIR) $stage.odb]
if {![file exists $odb_file]} {
    error "check_flow: missing $odb_file"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc verdict {name problems summary} {
    global failures
    if {[llength $problems]} {
        incr failures
        foreach problem [lrange $problems 0 19] {
            puts "FAIL $name: $problem"
        }
    } else {
        puts "PASS $name: $summary"
    }
}

# SDC OBJECTS
# Each query of the constraints must find something, so a renamed port or
# cell cannot drop a constraint without notice.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sdc_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
set ::SIGNOFF_MODE $mode
if {$mode eq "flow"} {
    unset ::SIGNOFF_MODE
}
source $::env(BLOCK_SDC)
verdict sdc $::empty_queries "every query of [file tail $::env(BLOCK_SDC)] matches, mode $mode"

# ENDPOINTS
# In shift mode OpenSTA stops the clock at a gate whose test enable is held
# high, so the registers behind the gates are only judged by sign-off there.
set problems {}
if {$mode ne "shift"} {
    set errors [sta::check_timing_cmd 0 0 0 1 1 1 1]
    foreach error $errors {
        lappend problems "[lindex $error 0] [lrange $error 1 5]"
    }
}
verdict constrained $problems "no unconstrained endpoint, unclocked register or loop"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 4} {
    lappend problems "found [llength $macros] macros, not 4"
}
# Standard cells are legal only after detailed placement, so an earlier
# stage is held to the macro checks above alone.
set legalized [expr {$stage ni {3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized}}]
if {$legalized && [catch {check_placement -verbose} message]} {
    lappend problems "check_placement: $message"
}
verdict macros $problems "[llength $macros] SRAMs fixed in the core without overlap, legal cells: $legalized"

# SUPPLY PINS
# Buffers of timing-driven global placement get their supplies when the
# flow connects them after detailed placement. At an earlier stage the
# design's own connection rules are applied first, so a pin that no rule
# reaches still fails.
if {!$legalized} {
    global_connect
}
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# The grid check needs legal rows (PSM-0069 before detailed placement).
foreach net [expr {$legalized ? {VDD VSS} : {}}] {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "check_power_grid $net: $message"
    }
}
verdict supply $problems "every supply pin on VDD or VSS, grid connected"

# SLACK
if {$mode ne "shift"} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts [format "slack %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
}

if {$failures} {
    error "check_flow: $failures checks failed in mode $mode"
}
puts "check_flow: all checks passed in mode $mode"

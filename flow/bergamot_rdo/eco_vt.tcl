source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# The second step of the ECO stage. Where setup still fails after routing,
# the cells of the failing paths take their SLVT twin. The flavors of a
# cell share footprint and pins, so the routed wires stay as they are and
# no routing runs again: only the GDS is written anew.
read_db [file join $::env(RESULTS_DIR) 6_0_eco.odb]
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The wires' parasitics come from the SPEF that eco.tcl wrote; the swaps
# leave the wires as they are. No extraction runs in this session, since
# OpenRCX rewrites the wires it reads and the database is written here.
set spef [file join $::env(RESULTS_DIR) eco_after.spef]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
namespace eval eco_vt {}
proc eco_vt::slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc eco_vt::report {stage} {
    puts "eco_vt: $stage"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
eco_vt::report "routed ECO database"

# SWAPS
# Each round reads the failing paths (up to 50 endpoints) and gives every
# LVT or RVT cell on their data paths its SLVT twin. The round is undone if
# hold then fails anywhere, and the rounds end when setup passes, when a
# round finds nothing to swap, or after 20 rounds.
set swapped {}
set paths_file [file join $::env(REPORTS_DIR) eco_vt_paths.rpt]
for {set round 1} {$round <= 20} {incr round} {
    if {[eco_vt::slack max] >= 0} {
        break
    }
    report_checks -path_delay max -format full -group_path_count 50 -endpoint_path_count 1 \
        -slack_max 0 -digits 1 > $paths_file
    set handle [open $paths_file]
    set candidates {}
    foreach line [split [read $handle] "\n"] {
        if {![regexp {[\^v] (\S+)/(\w+) \((\w+)_ASAP7_75t_(L|R)\)$} $line -> inst_name pin cell flavor]} continue
        if {[string match {*CLK*} $pin]} continue
        dict set candidates $inst_name [list $cell $flavor]
    }
    close $handle
    set round_swaps {}
    foreach {inst_name entry} $candidates {
        lassign $entry cell flavor
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco_vt: no instance $inst_name"
        }
        set twin [$db findMaster ${cell}_ASAP7_75t_SL]
        if {$twin eq "NULL" || [[$inst getMaster] getName] ne "${cell}_ASAP7_75t_$flavor"} continue
        lappend round_swaps [list $inst [$inst getMaster]]
        $inst swapMaster $twin
    }
    if {![llength $round_swaps]} {
        puts "eco_vt: round $round: nothing left to swap"
        break
    }
    set hold [eco_vt::slack min]
    if {$hold < 0} {
        foreach swap $round_swaps {
            lassign $swap inst master
            $inst swapMaster $master
        }
        puts "eco_vt: round $round undone: hold would read [format %.1f $hold] ps"
        break
    }
    lappend swapped {*}$round_swaps
    puts [format "eco_vt: round %d: %d cells to SLVT, setup %.1f ps" $round [llength $round_swaps] [eco_vt::slack max]]
}
puts "eco_vt: [llength $swapped] cells to SLVT"
eco_vt::report "after the swaps"

# SKEW BUFFERS
# Where setup still fails at a register whose clock comes through a skew
# buffer of the ECO (eco_skewbuf_*, eco.tcl), that buffer takes its next
# slower flavor (SLVT, then LVT, then RVT), which delays the register's
# clock by a few ps without new wires. A swap stands only if the worst
# setup slack improves and hold still passes everywhere; else it is undone
# and the buffer is left. On the fourth pass's second round the five
# decision registers ended 1.1 to 4.5 ps short behind two such buffers
# whose data paths were all SLVT already.
set slower {SL L L R}   ;# flavor -> next slower flavor
set skew_swaps 0
set tried {}
for {set round 1} {$round <= 10} {incr round} {
    set worst [eco_vt::slack max]
    if {$worst >= 0} {
        break
    }
    set buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -of_objects $endpoint]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin] != 1} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set buffer_name [get_full_name [get_cells -of_objects $driver]]
        if {[string match eco_skewbuf_* $buffer_name] && ![dict exists $tried $buffer_name]} {
            dict set buffers $buffer_name 1
        }
    }
    if {![dict size $buffers]} {
        puts "eco_vt: skew buffers: none behind a failing register"
        break
    }
    foreach buffer_name [dict keys $buffers] {
        set inst [$block findInst $buffer_name]
        set master [$inst getMaster]
        if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} [$master getName] -> cell flavor]} {
            dict set tried $buffer_name 1
            continue
        }
        set twin [expr {[dict exists $slower $flavor] ? [$db findMaster ${cell}_ASAP7_75t_[dict get $slower $flavor]] : "NULL"}]
        if {$twin eq "NULL"} {
            dict set tried $buffer_name 1
            continue
        }
        $inst swapMaster $twin
        set setup [eco_vt::slack max]
        set hold [eco_vt::slack min]
        if {$setup <= $worst || $hold < 0} {
            $inst swapMaster $master
            dict set tried $buffer_name 1
            puts [format "eco_vt: %s to %s undone: setup %.1f ps, hold %.1f ps" $buffer_name [$twin getName] $setup $hold]
            continue
        }
        incr skew_swaps
        set worst $setup
        puts [format "eco_vt: %s to %s: setup %.1f ps, hold %.1f ps" $buffer_name [$twin getName] $setup $hold]
    }
}
puts "eco_vt: $skew_swaps skew buffer swaps"
eco_vt::report "after the skew buffers"

# RESULT
global_connect
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

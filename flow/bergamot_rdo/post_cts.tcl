source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]
source [file join $::env(BLOCK_FLOW_DIR) scan_lib.tcl]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the ungated register tree that
# has a register nearest to it, so the pin adds the least wire to the net.
# Measured from the leaf's driver, the north-east 256x32 took a leaf 42 um
# away and was the latest sink of the block.
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set driver [rdo::driver_of $net]
    if {$driver eq "NULL" || ![rdo::is_repeater [$driver getInst]]} continue
    if {![rdo::fed_from $net $clock_root]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [[$iterm getInst] getLocation]
        }
    }
    if {[llength $sinks]} {
        lappend leaves [list $net $sinks]
    }
}
if {![llength $leaves]} {
    error "post_cts: no leaf of the register tree found"
}
foreach srams [rdo::sram_sets] {
    foreach inst $srams {
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best {}
        foreach leaf $leaves {
            lassign $leaf net sinks
            foreach location $sinks {
                set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $net $distance]
                }
            }
        }
        $iterm connect [lindex $best 0]
        puts [format "post_cts: %s clock from %s, %.1f um away" [$inst getName] [[lindex $best 0] getName] [rdo::um [lindex $best 1]]]
    }
}

# CONSTRAINTS
# Port budgets count from the mean register arrival, which exists only now.
# The flow has dropped SDC_FILE by this stage, so the path comes from
# BLOCK_SDC.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

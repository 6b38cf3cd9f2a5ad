source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]
source [file join $::env(BLOCK_FLOW_DIR) scan_lib.tcl]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a leaf buffer of its own: a copy of the leaf
# buffer nearest to the pin, fed from the same branch net, placed a quarter
# of the way from that buffer toward the pin. On the second placement the
# north-east 256x32 joined the leaf with the register nearest to its pin,
# 42 um from that leaf's driver, and arrived 32 ps after 99% of the clock
# pins (skew 93.9 ps against 80). A copy of the leaf buffer arrives as the
# leaves do, and its wire carries no other sink.
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set driver [rdo::driver_of $net]
    if {$driver eq "NULL" || ![rdo::is_repeater [$driver getInst]]} continue
    if {![rdo::fed_from $net $clock_root]} continue
    set has_register 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set has_register 1
            break
        }
    }
    if {$has_register} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    error "post_cts: no leaf of the register tree found"
}
set sram_index 0
foreach srams [rdo::sram_sets] {
    foreach inst $srams {
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best {}
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $leaf $distance]
            }
        }
        lassign $best leaf distance
        set branch_net [[$leaf findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clkbuf_$sram_index"]
        set net [odb::dbNet_create $block "sram_clk_$sram_index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $branch_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lassign [$leaf getLocation] x y
        $buffer setLocation [expr {round($x + 0.25 * ($pin_x - $x))}] [expr {round($y + 0.25 * ($pin_y - $y))}]
        $buffer setPlacementStatus PLACED
        puts [format "post_cts: %s clock from sram_clkbuf_%d (%s), copy of %s %.1f um away" \
            [$inst getName] $sram_index [[$leaf getMaster] getName] [$leaf getName] [rdo::um $distance]]
        incr sram_index
    }
}
global_connect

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

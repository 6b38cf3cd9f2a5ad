# CONSTRAINTS
# The flow has dropped SDC_FILE by this stage, so the path comes from
# COLUMN_SDC. With the tree built, the clock is propagated.
set ::clock_tree_built 1
set ::column_arrival_corner slow
source $::env(COLUMN_SDC)
estimate_parasitics -placement

# COPY CLOCK PINS
foreach plane {0 1 2} {
    set pin [get_pins u_plane$plane/clk]
    puts [format "post_cts: u_plane%s/clk arrival %s" $plane [get_property $pin arrival_max_rise]]
}

# BROADCAST INPUTS
# A port buffer whose net reaches more than one copy drives a wire along
# the column's height. rst_n's BUFx4 drove 27 fF with 95 ps of slew and,
# in flat timing of the routed block under the column, missed its 455 ps
# budget to the copies' synchronizers by 12.5 ps in shift mode at SS, which
# the views (without the block's OCV) did not show. Such buffers take the
# BUFx12f of their flavor before repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] eq "CLOCK"} continue
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^BUFx\d+f?_(ASAP7_75t_\w+)$} $master_name -> flavor]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set copies {}
        foreach load [$out getITerms] {
            if {[regexp {^(u_plane\d)$} [[$load getInst] getName] -> copy]} {
                dict set copies $copy 1
            }
        }
        if {[dict size $copies] < 2 || $master_name eq "BUFx12f_$flavor"} continue
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_$flavor]
        puts "post_cts: [$bterm getName] port buffer [$inst getName] $master_name to BUFx12f_$flavor ([dict size $copies] copies)"
    }
}
estimate_parasitics -placement

# REPAIR
# Setup binds at the slow corner and hold at the fast one. With the tree
# built, the SDC counts the port delays from a copy's clk pin, which each
# corner times with its own delays, plus the copies' insertion at the slow
# corner for the latest times and at the fast one for the earliest
# (rdo_column.sdc). Both repairs, and the later stages, read the same
# constraints. The third pass read them again between the repairs with
# one corner's insertion for both corners, and its hold repair at the slow
# corner added buffers that cost res_ready[2] 43 ps of setup.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

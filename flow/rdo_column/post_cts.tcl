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

# REPAIR
# Setup binds at the slow corner and hold at the fast one, and the budget
# clock follows the copies' arrival at each, so the two repairs run apart
# with the SDC read again in between. The fast corner's constraints stay
# for the later stages.
repair_timing_helper -setup
set ::column_arrival_corner fast
source $::env(COLUMN_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

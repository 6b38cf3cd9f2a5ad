# CONSTRAINTS
# The flow has dropped SDC_FILE by this stage, so the path comes from
# COLUMN_SDC. With the tree built, the clock is propagated.
set ::clock_tree_built 1
source $::env(COLUMN_SDC)
estimate_parasitics -placement

# COPY CLOCK PINS
foreach plane {0 1 2} {
    set pin [get_pins u_plane$plane/clk]
    puts [format "post_cts: u_plane%s/clk arrival %s" $plane [get_property $pin arrival_max_rise]]
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

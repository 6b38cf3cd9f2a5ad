# One leaf buffer of the register tree made six times slower, which must
# break the insertion and skew limits.
set leaves [lsort [lmap cell [get_cells -hierarchical clkbuf_leaf_*] {get_full_name $cell}]]
set leaf [lindex $leaves 0]
puts "clock_tree case: derate 6.0 on $leaf"
set_timing_derate -late 6.0 -cell_delay [get_cells $leaf]

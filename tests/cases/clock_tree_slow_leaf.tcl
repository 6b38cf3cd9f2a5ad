# One leaf buffer of the register tree made three times slower, which must
# break the skew limit.
set leaf [lindex [lsort [get_full_name [get_cells -hierarchical clkbuf_leaf_*]]] 0]
puts "clock_tree case: derate 3.0 on $leaf"
set_timing_derate -late 3.0 -cell_delay [get_cells $leaf]

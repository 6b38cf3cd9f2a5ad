# res_ready arrives 45 ps later than its 455 ps budget. Column input setup
# at SS had 17.5 ps on the column on the views of lanes6_eco3, so the column inputs must
# fail. The rst_n bound is the first path group of that check, so a check
# that reads only the first group passes this case.
puts "flat_timing case: res_ready input delay 500 ps"
set_input_delay -clock clk_copies -max 500.0 [get_ports {res_ready[*]}]

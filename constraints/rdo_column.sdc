source /opt/signoff/sdc.tcl

# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $sdc_mode"
}

if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
    set port_budget_in 4000.0
    set port_budget_out 4000.0
    set east_budget_out 4000.0
} else {
    set clk_period 909.0
    set port_budget_in 455.0
    set port_budget_out 455.0
    set east_budget_out 410.0
}

# CLOCK CLK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE CASES
if {$sdc_mode eq "func"} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds the scan enable high, which also opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
set data_inputs [get_ports {in_valid[*] in_data[*] scan_en scan_in[*] res_ready[*] pt_in_data[*] pt_in_side[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n}]
set_load 10.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# COPY ARRIVAL
# The column has no registers of its own, so its port budgets count from the
# copies' mean register arrival. The block flow writes the insertion delay
# inside a copy next to its timing views, one figure a corner (0 before the
# views exist). Sign-off loads one corner a session and names its role. The
# flow loads two at once, so its hooks choose the corner whose repair runs
# next (column_arrival_corner), and the slow one stands otherwise. Once the
# column's tree is built, its delay up to the copies' clk pins is added. In
# flat timing the copies' registers are in the netlist, and their mean
# arrival is measured directly instead.
if {[info exists ::SIGNOFF_ROLE]} {
    set arrival_corner $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set arrival_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::column_arrival_corner]} {
    set arrival_corner $::column_arrival_corner
} else {
    set arrival_corner slow
}
if {$arrival_corner ni {slow typical fast}} {
    error "rdo_column.sdc: no copy arrival for the corner role $arrival_corner"
}
set copy_arrival 0.0
set arrival_file [file join [file dirname [info script]] .. build views bergamot_rdo_arrival_$arrival_corner.tcl]
if {[file exists $arrival_file]} {
    source $arrival_file
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set register_arrival [mean_clock_arrival clk]
    if {$register_arrival > 0.0} {
        set copy_arrival $register_arrival
    } else {
        set pin_arrival 0.0
        set copy_pins [get_pins {u_plane0/clk u_plane1/clk u_plane2/clk}]
        foreach pin $copy_pins {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            set pin_arrival [expr {$pin_arrival + ($early + $late) / 2.0}]
        }
        set copy_arrival [expr {$copy_arrival + $pin_arrival / [llength $copy_pins]}]
    }
}
create_clock -name clk_copies -period $clk_period
set_clock_latency -source $copy_arrival [get_clocks clk_copies]
set_clock_uncertainty -setup 27.0 [get_clocks clk_copies]
set_clock_uncertainty -hold 8.0 [get_clocks clk_copies]

# WEST INTERFACE
set west_inputs [get_ports {in_valid[*] in_data[*] scan_en scan_in[*]}]
set west_outputs [get_ports {in_ready[*] scan_out[*]}]
set_input_delay -clock clk_copies -max $port_budget_in $west_inputs
set_input_delay -clock clk_copies -min 0.0 $west_inputs
set_output_delay -clock clk_copies -max $port_budget_out $west_outputs
set_output_delay -clock clk_copies -min 0.0 $west_outputs

# EAST INTERFACE
set east_inputs [get_ports {res_ready[*]}]
set east_outputs [get_ports {rec_valid[*] rec_data[*] res_valid[*] res_data[*]}]
set_input_delay -clock clk_copies -max $port_budget_in $east_inputs
set_input_delay -clock clk_copies -min 0.0 $east_inputs
set_output_delay -clock clk_copies -max $east_budget_out $east_outputs
set_output_delay -clock clk_copies -min 0.0 $east_outputs

# NORTH AND SOUTH INTERFACE
set north_inputs [get_ports {pt_in_data[*] pt_in_side[*]}]
set south_outputs [get_ports {pt_out_data[*] pt_out_side[*]}]
set_input_delay -clock clk_copies -max $port_budget_in $north_inputs
set_input_delay -clock clk_copies -min 0.0 $north_inputs
set_output_delay -clock clk_copies -max $port_budget_out $south_outputs
set_output_delay -clock clk_copies -min 0.0 $south_outputs

# RESET
# rst_n is asynchronous and reaches only the first stage of each copy's
# reset synchronizer. The bound keeps the pin-to-stage wire short. The input
# delay only gives the path a start, and the bound replaces its check.
set_input_delay -clock clk_copies 0.0 [get_ports rst_n]
set_max_delay 455.0 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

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

# The copies' Liberty views are calibrated to the block's own STA
# (flow/rdo_column/views.tcl): their setup and hold constraints carry the
# block's derates, and their clock-to-output delays are the block's latest
# arrivals taken back by the late derate above, which this file applies to
# them again as cell delays.

# COPY ARRIVAL
# The column has no registers of its own, so its port budgets count from the
# copies' mean register arrival. The block flow writes the insertion delay
# inside a copy next to its timing views, one figure a corner (0 before the
# views exist). Sign-off loads one corner a session and names its role. The
# flow loads two at once: before the tree its hooks may name a corner
# (column_arrival_corner), and the slow one stands otherwise; after the
# tree the port delays below count from a copy's clk pin instead. Once the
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

# PORT DELAYS IN THE FLOW
# The flow loads the slow and the fast corner together, and one source
# latency of clk_copies serves both. On the column of the third pass the
# hold repair ran with the fast corner's figure (the copies' insertion at
# FF plus the tree's delay to their clk pins), which at the slow corner put
# the launch of res_ready about 70 ps early against the copy's slow hold
# arc: it added three hold buffers a port that the fast corner did not
# need, and sign-off read setup -43.4 ps at SS on res_ready[2].
# So in the flow, once the column's tree is built, the port delays count
# from the clock's arrival at a copy's clk pin, which each corner times
# with its own delays, plus the copies' insertion: the slow corner's for
# the latest launch and capture, the fast corner's for the earliest. At
# the slow corner hold, and at the fast corner setup, are then judged with
# more room than they have, and sign-off, which loads one corner a session
# (SIGNOFF_ROLE), keeps the virtual clock with that corner's figure.
set flow_reference_pin ""
if {![info exists ::SIGNOFF_ROLE] && ![info exists ::env(SIGNOFF_ROLE)] &&
    [info exists ::clock_tree_built] && $::clock_tree_built &&
    [llength [get_cells -quiet {u_plane0 u_plane1 u_plane2}]] == 3 &&
    [mean_clock_arrival clk] <= 0.0} {
    foreach corner {slow fast} {
        set arrival_file [file join [file dirname [info script]] .. build views bergamot_rdo_arrival_$corner.tcl]
        if {![file exists $arrival_file]} {
            error "rdo_column.sdc: no copy arrival for the $corner corner ($arrival_file)"
        }
        source $arrival_file
        set insertion($corner) $copy_arrival
    }
    set flow_reference_pin [get_pins u_plane1/clk]
}
proc rdo_column_input_delay {ports budget} {
    upvar flow_reference_pin pin insertion insertion
    if {$pin eq ""} {
        set_input_delay -clock clk_copies -max $budget $ports
        set_input_delay -clock clk_copies -min 0.0 $ports
    } else {
        set_input_delay -clock clk -reference_pin $pin -max [expr {$insertion(slow) + $budget}] $ports
        set_input_delay -clock clk -reference_pin $pin -min $insertion(fast) $ports
    }
}
proc rdo_column_output_delay {ports budget} {
    upvar flow_reference_pin pin insertion insertion
    if {$pin eq ""} {
        set_output_delay -clock clk_copies -max $budget $ports
        set_output_delay -clock clk_copies -min 0.0 $ports
    } else {
        set_output_delay -clock clk -reference_pin $pin -max [expr {$budget - $insertion(slow)}] $ports
        set_output_delay -clock clk -reference_pin $pin -min [expr {-$insertion(fast)}] $ports
    }
}

# WEST INTERFACE
set west_inputs [get_ports {in_valid[*] in_data[*] scan_en scan_in[*]}]
set west_outputs [get_ports {in_ready[*] scan_out[*]}]
rdo_column_input_delay $west_inputs $port_budget_in
rdo_column_output_delay $west_outputs $port_budget_out

# EAST INTERFACE
set east_inputs [get_ports {res_ready[*]}]
set east_outputs [get_ports {rec_valid[*] rec_data[*] res_valid[*] res_data[*]}]
rdo_column_input_delay $east_inputs $port_budget_in
rdo_column_output_delay $east_outputs $east_budget_out

# NORTH AND SOUTH INTERFACE
set north_inputs [get_ports {pt_in_data[*] pt_in_side[*]}]
set south_outputs [get_ports {pt_out_data[*] pt_out_side[*]}]
rdo_column_input_delay $north_inputs $port_budget_in
rdo_column_output_delay $south_outputs $port_budget_out

# RESET
# rst_n is asynchronous and reaches only the first stage of each copy's
# reset synchronizer. The bound keeps the pin-to-stage wire short. The input
# delay only gives the path a start, and the bound replaces its check. The
# start is clk's edge at the port: -ignore_clock_latency leaves out clk's
# propagated latency, but not the source latency of clk_copies, which held
# the copies' mean register arrival (449.3 ps at SS in flat timing with
# both sides of the crossing nets) and left the bound 107 ps short.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 455.0 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

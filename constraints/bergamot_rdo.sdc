source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE. The flow leaves it unset and times func with
# scan_en free, so the shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {flow func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $sdc_mode"
}

# Views for the column are written with SDC_DRIVE_CLOCK = 0, because a
# driving cell on clk adds its delay to every arc of the Liberty model.
set sdc_drive_clock 1
if {[info exists ::SDC_DRIVE_CLOCK]} {
    set sdc_drive_clock $::SDC_DRIVE_CLOCK
} elseif {[info exists ::env(SDC_DRIVE_CLOCK)]} {
    set sdc_drive_clock $::env(SDC_DRIVE_CLOCK)
}

# CLOCK CLK
if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 909.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Functional mode holds the scan enable low.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds the scan enable high, which also opens every clock gate.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
set data_inputs [get_ports {in_valid in_data[*] scan_en scan_in[*] res_ready pt_in_data[*] pt_in_side[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports rst_n]
if {$sdc_drive_clock} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so its arcs get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port delays count from the mean clock arrival at the registers.
set outside [at_mean_arrival clk]

# WEST INTERFACE
set west_inputs [get_ports {in_valid in_data[*] scan_en scan_in[*]}]
set west_outputs [get_ports {in_ready scan_out[*]}]

# EAST INTERFACE
set east_inputs [get_ports res_ready]
set east_outputs [get_ports {rec_valid rec_data[*] res_valid res_data[*]}]

# NORTH AND SOUTH INTERFACE
set north_inputs [get_ports {pt_in_data[*] pt_in_side[*]}]
set south_outputs [get_ports {pt_out_data[*] pt_out_side[*]}]

if {$sdc_mode eq "shift"} {
    set inputs [concat $west_inputs $east_inputs $north_inputs]
    set outputs [concat $west_outputs $east_outputs $south_outputs]
    set_input_delay {*}$outside -max 4000.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 4000.0 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
} else {
    set_input_delay {*}$outside -max 455.0 [concat $west_inputs $east_inputs $north_inputs]
    set_input_delay {*}$outside -min 0.0 [concat $west_inputs $east_inputs $north_inputs]
    set_output_delay {*}$outside -max 455.0 [concat $west_outputs $south_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $west_outputs $south_outputs]
    set_output_delay {*}$outside -max 410.0 $east_outputs
    set_output_delay {*}$outside -min 0.0 $east_outputs
}

# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free, so that repair sees the shift paths for
# hold. Its setup to the scan flops and clock gates matters only at the
# shift clock of 10 ns, since func holds it low, so the flow gives it ten
# cycles of the functional clock. Sign-off's func and shift modes do not
# carry this exception.
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# FANOUT IN THE FLOW
# On the routed second pass, 17 signal nets of 41 to 120 loads, most in the
# estimator, put 84 pins over the 320 ps slew limit at SS, and the ECO rounds
# on the routed third pass split such nets again. A fanout limit of 32 makes
# every repair from placement on split them, ahead of the clock tree.
# Sign-off's modes set none.
if {$sdc_mode eq "flow"} {
    set_max_fanout 32 [current_design]
}

# RESET
# rst_n is asynchronous and only feeds the first synchronizer stage, which
# may go metastable and is resolved by the following stages. The bound keeps
# the wire from the pin to that stage short without a clock relation. The
# input delay only gives the path a start, and the bound replaces its check.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 455.0 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# GRID RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The values are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# COPY POWER
# A copy's Liberty model carries no power, so each copy draws the figure
# that the block's views give.
set power_file [file join $::env(VIEWS_DIR) bergamot_rdo_power.tcl]
if {![file exists $power_file]} {
    error "pre_final_report: missing $power_file"
}
source $power_file
foreach plane {0 1 2} {
    set_pdnsim_inst_power -inst u_plane$plane -power [expr {$copy_power_mw / 1000.0}]
}

# BUMP FEED POINTS
# Each bump is a 16 um pad at a 50 um pitch on M9, fed through every strap
# point under the pad rather than one point.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach {net voltage} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -source_type BUMPS \
        -error_file [file join $::env(REPORTS_DIR) ir_bumps_$net.rpt] \
        -voltage_file [file join $::env(REPORTS_DIR) ir_bumps_$net.csv]
}

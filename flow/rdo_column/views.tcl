source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set stage_db $::env(BLOCK_VIEW_DB)
set views $::env(VIEWS_DIR)
set stage [file rootname [file tail $stage_db]]
set design $::env(DESIGN_NAME)

# LIBERTY OF ONE CORNER
# Each view is written in a session of its own. With several corners loaded,
# every view takes the slow corner's clock-to-output and hides hold at the column.
switch $corner {
    slow    { set suffix ss; set cell_libs $::env(WC_NLDM_LIB_FILES) }
    typical { set suffix tt; set cell_libs $::env(TC_NLDM_LIB_FILES) }
    fast    { set suffix ff; set cell_libs $::env(BC_NLDM_LIB_FILES) }
    default { error "VIEW_CORNER must be slow, typical or fast, not $corner" }
}
foreach lib [concat $cell_libs $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}

# DESIGN
if {![file exists $stage_db]} {
    error "views: missing $stage_db"
}
read_db $stage_db
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock is taken without a driving cell, because write_timing_model counts
# that cell's delay into every arc of the model. scan_en stays free, so the
# model keeps the shift arcs as well as the functional ones.
set ::env(SDC_DRIVE_CLOCK) 0
set tree_built [expr {[scan $stage %d] >= 4}]
set ::clock_tree_built $tree_built
read_sdc $::env(BLOCK_SDC)

# PARASITICS
set spef [file join [file dirname $stage_db] [file rootname [file tail $stage_db]].spef]
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {[scan $stage %d] >= 3} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    error "views: $stage is not placed and has no SPEF"
}

# CLOCK ARRIVAL
# The column's port budgets count from the copies' mean register arrival,
# which is written for each corner. One slow-corner figure at every corner
# put the fast corner's budget clock about a third too late, and hold repair
# at the column's east outputs ran out of buffers.
set arrival [mean_clock_arrival clk]
set out [open [file join $views ${design}_arrival_$corner.tcl] w]
puts $out "# Mean register arrival of clk inside $design, $corner corner, from $stage ($parasitics)"
puts $out [format "set copy_arrival %.1f" $arrival]
close $out
puts "views: mean register arrival [format %.1f $arrival] ps at $corner"

# POWER
# The column's drop analysis needs each copy's power, which its Liberty
# model lacks. Until the block's own power run exists, the typical corner's
# vectorless figure stands in for it.
if {$corner eq "typical"} {
    set report [file join $views ${design}_power.rpt]
    report_power > $report
    set handle [open $report]
    set total ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
            set total $sum
        }
    }
    close $handle
    if {$total eq ""} {
        error "views: no total in $report"
    }
    set out [open [file join $views ${design}_power.tcl] w]
    puts $out "# Vectorless power of $design, typical corner, from $stage ($parasitics)"
    puts $out [format "set copy_power_mw %.3f" [expr {$total * 1000.0}]]
    close $out
    puts [format "views: %.3f mW at %s" [expr {$total * 1000.0}] $corner]
}

# BLOCK FIGURES
# Collected for the calibration below before the model is written, since
# write_timing_model leaves the session without the SDC's derates
# (scripts/view_sta.tcl).
source [file join [file dirname [file normalize [info script]]] .. .. scripts view_sta.tcl]
set view_figures [collect_view_figures]

# TIMING MODEL
# write_timing_model adds the source latency into the model, so it is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$suffix [file join $views ${design}_$suffix.lib]
puts "views: ${design}_$suffix.lib from $stage ($parasitics)"

# CALIBRATION
# The model's constraints, clock-to-output delays and clock latencies are
# set to the block's own STA figures collected above, derates included
# (scripts/view_sta.tcl). The third pass's uncalibrated views were up to
# 80 ps off (compare-views). The column then does not derate the copies'
# arcs again (rdo_column.sdc).
calibrate_view [file join $views ${design}_$suffix.lib] $view_figures

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
    write_verilog -remove_cells [find_physical_only_masters] [file join $views $design.v]
    puts "views: $design.lef and $design.v from $stage"
}

# One corner only: write_timing_model mixes the corners of a session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    error "view session: CORNERS must be empty, one corner is read per session"
}

set view_db $::env(VIEW_DB)
if {![file exists $view_db]} {
    error "view session: missing $view_db"
}
read_db $view_db
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed database brings its SPEF. Before routing the wires are estimated
# from the placement, and every figure is an estimate.
set view_spef [file rootname $view_db].spef
if {[file exists $view_spef]} {
    read_spef $view_spef
    set view_parasitics "SPEF [file tail $view_spef]"
} else {
    estimate_parasitics -placement
    set view_parasitics "estimated from the placement"
}

# CONSTRAINTS
# The stage number leads the database name. From the clock tree on, the
# clock is propagated.
if {[regexp {^(\d+)_} [file tail $view_db] -> view_stage] && $view_stage >= 4} {
    set ::clock_tree_built 1
}
set ::SDC_DRIVE_CLOCK 0
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "flow"} {
    set ::SIGNOFF_MODE $::env(VIEW_MODE)
}
source $::env(BLOCK_SDC)
puts "view session: [file tail $view_db], corner $::env(VIEW_CORNER), parasitics $view_parasitics"

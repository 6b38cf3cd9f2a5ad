# Worst setup paths at the slow corner, and the unit pairs that the failing
# endpoints fall between.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $stage.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::SIGNOFF_MODE func
source $::env(BLOCK_SDC)
estimate_parasitics -placement

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
        return $unit
    }
    return port
}

set pairs {}
set shown 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    dict incr pairs "[unit_of $start] -> [unit_of $end]"
    if {[incr shown] <= 10} {
        puts [format "path %8.1f ps  %s -> %s" $slack $start $end]
    }
}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts [format "pair %5d  %s" $count $pair]
}

source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]

# UNIT INSTANCES
# Hierarchical synthesis names each kept module after its instance path,
# for example rdo_rate_est$bergamot_rdo.u_rate_est, and the flat cell names
# start with that path.
set unit_paths {}
set netlist [open [file join $::env(RESULTS_DIR) 1_2_yosys.v]]
while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\(rdo_\w+)\$bergamot_rdo\.(\S+) } $line -> unit path]} {
        dict lappend unit_paths $unit [string map {. /} $path]
    }
}
close $netlist

proc unit_cells {unit_paths unit} {
    if {![dict exists $unit_paths $unit]} {
        error "no instance of $unit in the netlist"
    }
    set cells {}
    foreach inst [[rdo::block] getInsts] {
        foreach path [dict get $unit_paths $unit] {
            if {[string first "$path/" [$inst getName]] == 0} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

proc fence {name type box cells} {
    set block [rdo::block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "regions: %s holds %d cells in %.1f x %.1f um" $name [llength $cells] \
        [rdo::um [expr {[lindex $box 2] - [lindex $box 0]}]] [rdo::um [expr {[lindex $box 3] - [lindex $box 1]}]]]
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

set core [[rdo::block] getCoreArea]

# ESTIMATOR
# The estimator loop closes in one cycle, so the estimator keeps the center
# of the core to itself, filled to 60%.
set estimator [unit_cells $unit_paths rdo_rate_est]
set side [expr {sqrt([cell_area $estimator] / 0.60)}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set site [rdo::dbu 0.054]
set row [rdo::dbu 0.27]
set x0 [expr {[$core xMin] + int(($center_x - $side / 2 - [$core xMin]) / $site) * $site}]
set x1 [expr {[$core xMin] + int(ceil(($center_x + $side / 2 - [$core xMin]) / $site)) * $site}]
set y0 [expr {[$core yMin] + int(($center_y - $side / 2 - [$core yMin]) / $row) * $row}]
set y1 [expr {[$core yMin] + int(ceil(($center_y + $side / 2 - [$core yMin]) / $row)) * $row}]
fence estimator EXCLUSIVE [list $x0 $y0 $x1 $y1] $estimator


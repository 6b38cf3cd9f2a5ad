set target_utilization 0.52
set aspect 1.5
set margin 1.08          ;# core to die on every side, four rows
set row_height 0.27
set site_width 0.054

read_db [file join $::env(RESULTS_DIR) 1_synth.odb]
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CELL AREA
# Each flop counts as the scan flop that replaces it at the floorplan, so the
# first placement lands at the target and not three points above it.
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
        set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
        if {$master eq "NULL"} {
            error "no scan flop for $name"
        }
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$macro_area <= 0.0 || $cells == 0} {
    error "netlist has no macros or no cells"
}

# CORE
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {round($height * $aspect / $site_width) * $site_width}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

puts [format "outline: %d cells (%d scan flops), cell area %.1f um2, macro area %.1f um2" $cells $flops $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um, utilization %.2f%%" $width $height $utilization]

set out [open $::env(BLOCK_OUTLINE) w]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $out [format "export BLOCK_OUTLINE_UTILIZATION = %.2f" $utilization]
close $out

lassign $argv lef_file strip output
set handle [open $lef_file]
set text [read $handle]
close $handle
if {![regexp {MACRO bergamot_rdo\s.*?\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "outline: no SIZE of bergamot_rdo in $lef_file"
}

# COLUMN OUTLINE
# Three copies stacked north to south, with a strip on every side. The core
# stops one row short of the die at the north and south edges. With the core
# on the die edge, the outer rails lay half outside it, their vias were
# dropped (PDN-0195) and the bottom VSS rail was left unconnected (PSM-0069).
set column_width [expr {$strip + $width + $strip}]
set column_height [expr {$strip + 3 * $height + $strip}]
foreach {value step name} [list $column_width 0.054 width $column_height 0.27 height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "outline: column $name $value um is not a multiple of $step um"
    }
}
set out [open $output w]
puts $out "export DIE_AREA = 0 0 [format %.3f $column_width] [format %.3f $column_height]"
puts $out "export CORE_AREA = 0 0.27 [format %.3f $column_width] [format %.3f [expr {$column_height - 0.27}]]"
puts $out "export COLUMN_COPY_SIZE = $width $height"
close $out

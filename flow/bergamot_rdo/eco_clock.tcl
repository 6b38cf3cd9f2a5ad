source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CLOCK ECO ON THE ROUTED DATABASE
# Outside the build: no make target runs this script. It runs at commit
# e560ca6 as make eco3, a round of its own after the second ECO round.
# The latest clock pins of the block are the u_config word registers behind their word
# gates (up to 377.5 ps at SS on the second round's database, against the
# earliest at 296.5 ps, a skew of 81.0 ps against 80). Here the clock cells
# behind each gate whose registers arrive late (the gate and the buffers
# between it and its registers) take their SLVT twin. The flavors of a
# cell share footprint and pins, so the routed wires stay as they are and
# only the GDS is written anew.
#
# A gate counts as late when one of its registers arrives after
# ECO_CLOCK_LATE_PS (340 ps: the 350 ps insertion target less 10 ps).
# The gates are taken latest first; a gate's swaps stand only if the worst
# setup slack stays at or above the smaller of its start value and zero,
# and hold passes at both corners, else they are undone.
set source_dir $::env(ECO_SOURCE_DIR)
read_db [file join $source_dir 6_final.odb]
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The source round's extracted wires serve unchanged: no wire moves here.
set spef [file join $source_dir 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set late_ps [expr {[info exists ::env(ECO_CLOCK_LATE_PS)] ? $::env(ECO_CLOCK_LATE_PS) : 340.0}]

namespace eval eco_clock {}
proc eco_clock::slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# Latest rise arrival over the loaded corners (the slow one) at every
# register and SRAM clock pin.
proc eco_clock::arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc eco_clock::report {stage} {
    set arrivals [eco_clock::arrivals]
    set values [lsort -real [dict values $arrivals]]
    puts [format "eco_clock: %s: %d clock pins, arrival %.1f to %.1f ps, skew %.1f ps, setup %.2f ps, hold %.2f ps" \
        $stage [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] \
        [eco_clock::slack max] [eco_clock::slack min]]
}

proc eco_clock::is_clock_cell {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

# The clock cells below a gate's output, and the register clock pins that
# they reach.
proc eco_clock::below {net cells_var pins_var} {
    upvar $cells_var cells
    upvar $pins_var pins
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[eco_clock::is_clock_cell [[$inst getMaster] getName]]} {
            lappend cells $inst
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                eco_clock::below $out cells pins
            }
        } else {
            lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        }
    }
}

eco_clock::report "second ECO round"
set arrivals [eco_clock::arrivals]

# LATE GATES
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set cells [list $inst]
    set pins {}
    eco_clock::below $gclk cells pins
    set latest 0.0
    foreach pin $pins {
        if {[dict exists $arrivals $pin] && [dict get $arrivals $pin] > $latest} {
            set latest [dict get $arrivals $pin]
        }
    }
    if {$latest > $late_ps} {
        lappend gates [list $inst $latest $cells]
    }
}
puts "eco_clock: [llength $gates] gates with a register after $late_ps ps"

# SWAPS
set setup_floor [expr {min([eco_clock::slack max], 0.0)}]
set swapped 0
set kept_gates 0
foreach gate [lsort -real -decreasing -index 1 $gates] {
    lassign $gate gate_inst latest cells
    set undo {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> cell flavor]} continue
        set twin [$db findMaster ${cell}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        lappend undo [list $inst $master]
    }
    if {![llength $undo]} continue
    set setup [eco_clock::slack max]
    set hold [eco_clock::slack min]
    if {$setup < $setup_floor || $hold < 0} {
        foreach pair $undo {
            lassign $pair inst master
            $inst swapMaster $master
        }
        puts [format "eco_clock: %s (%.1f ps) undone: setup %.2f ps, hold %.2f ps" [$gate_inst getName] $latest $setup $hold]
        continue
    }
    incr swapped [llength $undo]
    incr kept_gates
    puts [format "eco_clock: %s (%.1f ps): %d cells to SLVT, setup %.2f ps, hold %.2f ps" [$gate_inst getName] $latest [llength $undo] $setup $hold]
}
puts "eco_clock: $swapped clock cells behind $kept_gates gates to SLVT"
eco_clock::report "after the swaps"

# RESULT
global_connect
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# PLACED_DB names the database of another variant, for comparison.
set placed_db [file join $::env(RESULTS_DIR) 3_place.odb]
if {[info exists ::env(PLACED_DB)]} {
    set placed_db $::env(PLACED_DB)
}
read_db $placed_db
source $::env(PLATFORM_DIR)/setRC.tcl
set ::SIGNOFF_MODE func
source $::env(BLOCK_SDC)
estimate_parasitics -placement
puts "passthru_timing: $placed_db, slow corner, placement parasitics"

# PASS-THROUGH REGISTERS
# Traced in the database from each north port through its buffers to a D pin.
set block [ord::get_db_block]
set names {}
foreach bterm [$block getBTerms] {
    if {![string match pt_in_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set names [$inst getName] 1
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
}
set registers {}
set data_pins {}
set clock_pins {}
foreach cell [all_registers -cells] {
    if {![dict exists $names [[sta::sta_to_db_inst $cell] getName]]} continue
    lappend registers $cell
    foreach pin [get_pins -of_objects $cell] {
        switch [get_property $pin lib_pin_name] {
            D { lappend data_pins $pin }
            CLK { lappend clock_pins $pin }
        }
    }
}
if {[dict size $names] != 264 || [llength $registers] != 264 || [llength $data_pins] != 264 || [llength $clock_pins] != 264} {
    error "passthru_timing: [dict size $names] registers traced, [llength $registers] found in the timer, not 264"
}
set north [get_ports {pt_in_data[*] pt_in_side[*]}]
set south [get_ports {pt_out_data[*] pt_out_side[*]}]

proc summary {label min_max args} {
    set paths [find_timing_paths -path_delay $min_max -corner slow -group_path_count 100000 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "passthru_timing: no $min_max paths for $label"
    }
    set worst [get_property [lindex $paths 0] slack]
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    puts [format "passthru_timing: %-26s %-5s %4d endpoints, worst %8.1f ps, %d failing" $label $min_max [llength $paths] $worst $failing]
}

# SUMMARY
summary "north ports to registers" max -from $north -to $data_pins
summary "registers to south ports" max -from $clock_pins -to $south
summary "into the registers" max -to $registers
summary "from the registers" max -from $clock_pins
summary "north ports to registers" min -from $north -to $data_pins
summary "registers to south ports" min -from $clock_pins -to $south

puts [format "passthru_timing: whole block                max    worst %8.1f ps, total %.1f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]

# WORST PATHS
report_checks -path_delay max -corner slow -from $north -to $data_pins -fields {cap slew} -digits 1
report_checks -path_delay max -corner slow -from $clock_pins -to $south -fields {cap slew} -digits 1

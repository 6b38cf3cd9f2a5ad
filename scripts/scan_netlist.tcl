read_db $::env(SCAN_DB)
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    puts "scan_netlist: applying $::env(SCAN_CASE)"
    source $::env(SCAN_CASE)
}

# Taps, fillers and decaps have no signal pin and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST) without [llength $physical] physical cell masters"

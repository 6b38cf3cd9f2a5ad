# Moves the registers of pt_in_data[0] to pt_in_data[13] 40 um west, out of
# the gap between the SRAM sets: fourteen outside, one more than the check
# allows. They are fixed where the flow placed them, so each is released
# first.
set block [ord::get_db_block]
set shift [expr {40 * [$block getDbUnitsPerMicron]}]
for {set bit 0} {$bit < 14} {incr bit} {
    set net [[$block findBTerm "pt_in_data\[$bit\]"] getNet]
    set register NULL
    for {set depth 0} {$depth < 8 && $register eq "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                set register $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        set net $next
    }
    if {$register eq "NULL"} {
        error "floorplan_register_outside: no register behind pt_in_data\[$bit\]"
    }
    lassign [$register getLocation] x y
    $register setPlacementStatus PLACED
    $register setLocation [expr {$x - $shift}] $y
}

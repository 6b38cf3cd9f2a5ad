# Crosses chains 2 and 5: the flop at position 100 of chain 2 and the flop at
# position 200 of chain 5 swap their scan inputs.
set block [ord::get_db_block]
set crossed {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} continue
    if {($chain == 2 && $position == 100) || ($chain == 5 && $position == 200)} {
        lappend crossed [$block findInst $name]
    }
}
close $file
if {[llength $crossed] != 2 || "NULL" in $crossed} {
    error "scan_crossed_chains: flops not found in $::env(SCAN_CHAINS)"
}

lassign $crossed first second
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net

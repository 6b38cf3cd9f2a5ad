source [file join $::env(BLOCK_FLOW_DIR) scan_lib.tcl]

# SCAN CHAINS
# Eight chains of equal length, cut from the placement in horizontal bands
# from south to north. Each chain runs east along the lower half of its band
# and back west along the upper half, so both ends lie near the west pins.
set block [ord::get_db_block]
set flops [rdo::scan_flops]
set total [llength $flops]
lassign [rdo::reset_stages $flops] reset_first reset_second

# The first reset stage travels with the second and directly ahead of it,
# so it never ends a chain.
set units {}
foreach inst $flops {
    if {$inst eq $reset_first} continue
    set location [$inst getLocation]
    if {$inst eq $reset_second} {
        lappend units [list [lindex $location 1] [lindex $location 0] [list $reset_first $inst]]
    } else {
        lappend units [list [lindex $location 1] [lindex $location 0] [list $inst]]
    }
}
set units [lsort -integer -index 0 $units]

set chains {}
for {set k 0} {$k < $rdo::chain_count} {incr k} {
    lappend chains {}
}
set done 0
foreach unit $units {
    set size [llength [lindex $unit 2]]
    set k [expr {min($rdo::chain_count - 1, int(($done + $size / 2.0) * $rdo::chain_count / $total))}]
    lset chains $k [concat [lindex $chains $k] [list $unit]]
    incr done $size
}

proc chain_order {band} {
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach unit [concat $outward $inward] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The net that loads of an input port see, past its port buffer.
proc scan_input_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [rdo::is_repeater [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Walk back from an output port through its port buffer to the tie cell that
# the RTL left there, and hang the chain end in its place.
proc drive_scan_output {name net} {
    set block [ord::get_db_block]
    set consumer [$block findBTerm $name]
    set current [$consumer getNet]
    set tie NULL
    while {$current ne "NULL"} {
        set driver [rdo::driver_of $current]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[rdo::is_repeater $inst]} {
            set consumer [$inst findITerm A]
            set current [$consumer getNet]
            continue
        }
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "$name is driven by [$inst getName], not by a tie cell"
        }
        set tie $inst
        break
    }
    $consumer disconnect
    $consumer connect $net
    if {$tie ne "NULL" && $current ne "NULL" && [llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $current
    }
}

set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $chain_file "# chain position instance"
for {set k 0} {$k < $rdo::chain_count} {incr k} {
    set order [chain_order [lindex $chains $k]]
    set previous [scan_input_net "scan_in\[$k\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $chain_file "$k $position [$inst getName]"
        incr position
    }
    drive_scan_output "scan_out\[$k\]" $previous
    puts "scan_stitch: chain $k has [llength $order] flops"
}
close $chain_file
puts "scan_stitch: $total flops in $rdo::chain_count chains"

# SCAN PORT BUFFERS
# The port buffers are placed before the chains exist. A scan input that the
# RTL leaves unread, or a scan output that a tie cell drove without a buffer,
# therefore meets a flop directly once the chain is stitched. Each such port
# gets a BUFx2, the cell that buffer_ports gives the other ports, at its pin;
# the detailed placer legalizes it.
proc buffered_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        return [expr {[llength $loads] == 1 && [rdo::is_repeater [[lindex $loads 0] getInst]]}]
    }
    set driver [rdo::driver_of $net]
    return [expr {$driver ne "NULL" && [rdo::is_repeater [$driver getInst]] && [llength [$net getITerms]] == 1}]
}

set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$port_master eq "NULL"} {
    error "scan_stitch: no BUFx2_ASAP7_75t_L in the libraries"
}
set core [$block getCoreArea]
set port_buffers 0
for {set k 0} {$k < $rdo::chain_count} {incr k} {
    foreach name [list "scan_in\[$k\]" "scan_out\[$k\]"] {
        set bterm [$block findBTerm $name]
        if {[buffered_port $bterm]} continue
        set net [$bterm getNet]
        set buffer [odb::dbInst_create $block $port_master "scan_port_buffer_$port_buffers"]
        set inner [odb::dbNet_create $block "scan_port_net_$port_buffers"]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            $bterm disconnect
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        set box [$bterm getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan_stitch: port buffer [$buffer getName] ([$port_master getName]) on $name"
        incr port_buffers
    }
}
global_connect
puts "scan_stitch: $port_buffers scan port buffers added"

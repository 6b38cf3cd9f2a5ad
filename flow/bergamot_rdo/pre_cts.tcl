source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]

# ESTIMATOR FENCE
# The fence has done its work once the design is placed. Clock buffers and
# later repair buffers join no group, and the legalizer would have to push
# every one that lands inside it out again, so the fence is removed here.
set block [ord::get_db_block]
set region [$block findRegion estimator]
if {$region eq "NULL"} {
    error "pre_cts: no estimator region in the placed design"
}
foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, which have far less.
set_wire_rc -clock -layers {M5 M6}

# CLOCK GATE CLONES
# A gate whose registers spread over a whole unit needs a deep subtree of
# its own, which sets the insertion delay of the block. Each gate is split
# by location into clones of at most rdo_gate_sinks registers, every clone
# is moved to the center of its registers, and the tree builder then
# reaches each clone as a short branch.
set rdo_gate_sinks 160

proc rdo::sink_center {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Halves along the wider spread until every part is small enough.
proc rdo::split_sinks {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [rdo::split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [rdo::split_sinks [lrange $sorted $half end] $limit]]
}

proc rdo::place_at {inst center} {
    set master [$inst getMaster]
    lassign $center x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] ne $gate} {
                lappend sinks $iterm
            }
        }
    }
    if {![llength $sinks]} {
        error "pre_cts: clock gate [$gate getName] drives nothing"
    }
    set parts [rdo::split_sinks $sinks $rdo_gate_sinks]
    rdo::place_at $gate [rdo::sink_center [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $clone_net
        }
        rdo::place_at $clone [rdo::sink_center $part]
        incr clones
    }
}
puts "pre_cts: [llength $gates] clock gates, $clones clones added"
global_connect

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them far ahead of the registers. Their clock pins leave the net here and
# join the register tree after it is built.
foreach srams [rdo::sram_sets] {
    foreach inst $srams {
        set iterm [$inst findITerm clk]
        odb::dbStringProperty_create $inst rdo_clock_net [[$iterm getNet] getName]
        $iterm disconnect
    }
}

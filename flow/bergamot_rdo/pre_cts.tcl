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
# The tree builder and every later estimate take the clock wire's resistance
# and capacitance from the layers that the routed clock uses, not from M5
# and M6 alone. The routed third pass (6_final of lanes6) put 21.7% of its
# clock wire on M2, 30.3% on M3, 13.1% on M4, 20.3% on M5, 13.0% on M6 and
# 1.7% on M7, since the leaf nets reach their register pins from below.
# Weighted by length with the platform's layer values that gives 29.4 ohm/um
# and 0.172 fF/um, and on that pass's tree the estimate then reads 374.7 ps
# of insertion against 375.4 ps extracted (335.7 ps with M5 and M6).
set_wire_rc -clock -resistance 0.0294 -capacitance 0.172

# CLOCK GATE CLONES
# A gate whose registers spread over a whole unit needs a deep subtree of
# its own, which sets the insertion delay of the block. Each gate is split
# by location into clones of at most rdo_gate_sinks registers within
# rdo_gate_span, every clone is moved to the center of its registers, and
# the tree builder then reaches each clone as a short branch. Without the
# span limit a u_config word gate, whose 64 registers lie across the block,
# drove five leaves over 81 fF at 228 ps of slew after global routing on
# the first tree of this kind.
set rdo_gate_sinks 96
set rdo_gate_span [rdo::dbu 40.0]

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

proc rdo::spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

proc rdo::split_leaves {iterms limit span} {
    if {[llength $iterms] <= $limit && [rdo::spread $iterms] <= $span} {
        return [list $iterms]
    }
    set halves [rdo::split_sinks $iterms [expr {([llength $iterms] + 1) / 2}]]
    set leaves {}
    foreach half $halves {
        lappend leaves {*}[rdo::split_leaves $half $limit $span]
    }
    return $leaves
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
    set parts [rdo::split_leaves $sinks $rdo_gate_sinks $rdo_gate_span]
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

# GATED LEAVES
# The tree builder gives each gate's net an H-tree of its own, three levels
# deep for 64 registers, and then balances the ungated registers to the
# slowest gate with delay buffers. Here each gate drives its registers
# through one level of leaf buffers, in groups of at most rdo_leaf_sinks
# registers within rdo_leaf_span, and sits at the center of its leaves. The
# tree builder then sees each gate as a sink with a short, even branch, and
# is not asked to build the gated nets (CTS_ARGS lists only the root net).
set rdo_leaf_sinks 24
set rdo_leaf_span [rdo::dbu 40.0]
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc rdo::gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set leaf_count 0
set all_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend all_gates $inst
    }
}
foreach gate $all_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set leaf_centers {}
    foreach part [rdo::split_leaves [rdo::gate_sinks $gate] $rdo_leaf_sinks $rdo_leaf_span] {
        set leaf [odb::dbInst_create $block $leaf_master "clkleaf_$leaf_count"]
        set leaf_net [odb::dbNet_create $block "clkleaf_net_$leaf_count"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $gated_net
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        set center [rdo::sink_center $part]
        rdo::place_at $leaf $center
        lappend leaf_centers $center
        incr leaf_count
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach center $leaf_centers {
        set sum_x [expr {$sum_x + [lindex $center 0]}]
        set sum_y [expr {$sum_y + [lindex $center 1]}]
    }
    set count [llength $leaf_centers]
    rdo::place_at $gate [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]

    # Gate size by leaf count
    set size [expr {$count <= 2 ? 2 : $count <= 4 ? 3 : $count <= 6 ? 4 : 5}]
    $gate swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_SL]
}
puts "pre_cts: $leaf_count gated leaf buffers"

# ROOT BUFFER
# The tree is built from the net of a buffer of its own, which the tree
# builder moves to the center of the sinks. post_cts.tcl adds the buffer
# beside the clk pin that drives it.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkroot_buf]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
set core [$block getCoreArea]
rdo::place_at $root_buffer [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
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

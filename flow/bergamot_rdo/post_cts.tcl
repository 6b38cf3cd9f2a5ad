source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]
source [file join $::env(BLOCK_FLOW_DIR) scan_lib.tcl]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a leaf buffer of its own: a copy of the leaf
# buffer nearest to the pin, fed from the same branch net, placed most of
# the way from that buffer toward the pin. Placed a quarter of the way, the
# copy drove 35 um of wire into the north-east 256x32's clock pin, which
# then saw 63.8 ps of slew at TT against 60 ps. On the second placement the
# north-east 256x32 joined the leaf with the register nearest to its pin,
# 42 um from that leaf's driver, and arrived 32 ps after 99% of the clock
# pins (skew 93.9 ps against 80). A copy of the leaf buffer arrives as the
# leaves do, and its wire carries no other sink.
set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
    set driver [rdo::driver_of $net]
    if {$driver eq "NULL" || ![rdo::is_repeater [$driver getInst]]} continue
    if {![rdo::fed_from $net $clock_root]} continue
    set has_register 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set has_register 1
            break
        }
    }
    if {$has_register} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    error "post_cts: no leaf of the register tree found"
}
set sram_index 0
foreach srams [rdo::sram_sets] {
    foreach inst $srams {
        set iterm [$inst findITerm clk]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best {}
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $leaf $distance]
            }
        }
        lassign $best leaf distance
        set branch_net [[$leaf findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clkbuf_$sram_index"]
        set net [odb::dbNet_create $block "sram_clk_$sram_index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $branch_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        lassign [$leaf getLocation] x y
        $buffer setLocation [expr {round($x + 0.85 * ($pin_x - $x))}] [expr {round($y + 0.85 * ($pin_y - $y))}]
        $buffer setPlacementStatus PLACED
        puts [format "post_cts: %s clock from sram_clkbuf_%d (%s), copy of %s %.1f um away" \
            [$inst getName] $sram_index [[$leaf getMaster] getName] [$leaf getName] [rdo::um $distance]]
        incr sram_index
    }
}
global_connect

# PIN BUFFER
# The tree builder moved clkroot_buf to the center of the tree. Driven from
# the port, the 120 um between the west-edge pin and that buffer cost 63 ps
# behind the SDC's driving cell on the first tree of this kind, so a buffer
# beside the pin drives it, on the trunk rule below.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_buffer [$block findInst clkroot_buf]
if {$root_buffer eq "NULL"} {
    error "post_cts: no clkroot_buf"
}
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
set pin_buffer [odb::dbInst_create $block [$root_buffer getMaster] clkpin_buf]
[$root_buffer findITerm A] disconnect
[$root_buffer findITerm A] connect $trunk_net
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $trunk_net
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
$pin_buffer setLocation [$core xMin] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$pin_buffer setPlacementStatus PLACED
global_connect

# CLOCK TRUNK
# Nets of the tree that drive only clock buffers and gates carry the long
# wires, and take double spacing on M5 to M7 against coupling. The kit's
# width tables allow no double width there (M5 0.024 then 0.12 um, M6 and
# M7 0.032 then 0.16 um): double-width trunks left 2,343 rect-only markers
# on M5 after four routing iterations of the fifth pass.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [rdo::driver_of $net]
    if {$driver eq "NULL" && $net ne $port_net} continue
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master_name [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master_name]} {
            set trunk 0
            break
        }
        incr loads
    }
    if {!$trunk || !$loads || $net eq $port_net} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "post_cts: $trunk_nets clock trunk nets on the double rule"

# CLOCK GATE DRIVE
# Where the tree builder left a gate's output without a buffer, an ICGx1
# drives the register clock pins itself. The routed block of fd63276 had
# 172 ps of clock slew at TT (limit 60 ps) on eight estimator registers, so
# such gates take the x4 cell of their flavor.
set gate_upsized 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICGx1_(ASAP7_75t_\w+)$} $master_name -> flavor]} continue
    set direct 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [rdo::is_repeater $load]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isInputSignal]} {
            incr direct
        }
    }
    if {!$direct} continue
    set stronger [[ord::get_db] findMaster ICGx4_$flavor]
    if {$stronger eq "NULL"} {
        error "post_cts: no ICGx4_$flavor"
    }
    $inst swapMaster $stronger
    incr gate_upsized
}
puts "post_cts: $gate_upsized clock gates driving register pins directly upsized to x4"
global_connect

# CONSTRAINTS
# Port budgets count from the mean register arrival, which exists only now.
# The flow has dropped SDC_FILE by this stage, so the path comes from
# BLOCK_SDC.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# CLOCK GATE DELAYS
# The tree builder balances the clock gates as sinks, so the registers
# behind a gate arrive one to two levels after its GCLK, which the builder
# does not see: on the tree of ffcd367 they arrived from 214 ps on, while the
# ungated registers arrived from 290 ps, and the worst setup path (-67 ps)
# ran from an ungated DCT register into a gated one. Each gate whose
# registers arrive more than half a buffer ahead of the median ungated
# register gets a buffer on its clock input, one a round, until none does.
proc rdo::clock_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc rdo::plain_name {name} {
    return [string map {\\ {}} $name]
}

# Register clock pins below a net, through the tree's buffers.
proc rdo::registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$iterm getInst]
        if {[rdo::is_repeater $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend pins {*}[rdo::registers_below $out]
            }
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [rdo::plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

set gate_delay_cell BUFx4_ASAP7_75t_SL
set gate_delay_step 15.0
set gate_delay_master [[ord::get_db] findMaster $gate_delay_cell]
set gate_registers {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_registers $inst [rdo::registers_below [[$inst findITerm GCLK] getNet]]
    }
}
set gated {}
dict for {inst pins} $gate_registers {
    foreach pin $pins {
        dict set gated $pin 1
    }
}
set gate_delays 0
for {set round 1} {$round <= 8} {incr round} {
    set arrivals [rdo::clock_arrivals]
    set ungated {}
    dict for {pin arrival} $arrivals {
        if {![dict exists $gated $pin]} {
            lappend ungated $arrival
        }
    }
    set ungated [lsort -real $ungated]
    set target [lindex $ungated [expr {[llength $ungated] / 2}]]
    set added 0
    dict for {inst pins} $gate_registers {
        set sum 0.0
        set count 0
        foreach pin $pins {
            if {[dict exists $arrivals $pin]} {
                set sum [expr {$sum + [dict get $arrivals $pin]}]
                incr count
            }
        }
        if {!$count || $target - $sum / $count < $gate_delay_step / 2} continue
        set clock_pin [$inst findITerm CLK]
        set source_net [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $gate_delay_master "gate_delay_${round}_$gate_delays"]
        set net [odb::dbNet_create $block "gate_delay_net_${round}_$gate_delays"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr gate_delays
        incr added
    }
    puts [format "post_cts: round %d, median ungated register arrival %.1f ps, %d gate delays added" $round $target $added]
    if {!$added} break
    estimate_parasitics -placement
}
puts "post_cts: $gate_delays gate delay buffers ($gate_delay_cell) in all"
global_connect
# The new buffers' supply pins changed the database after the last estimate.
estimate_parasitics -placement

# REPAIR
# The clock gate clones of pre_cts.tcl hang their ENA and SE pins on the
# nets of the gate they copy, whose buffering was sized for one load: on the
# routed block of fd63276 the SE pins of the DCT column gate's clones saw
# 799 ps of slew. The tree's nets are left alone by repair_design.
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

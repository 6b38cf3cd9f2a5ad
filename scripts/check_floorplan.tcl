source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]
source [file join $::env(BLOCK_FLOW_DIR) scan_lib.tcl]

set placed_stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "3_place"}]
set placed_db [file join $::env(RESULTS_DIR) $placed_stage.odb]
# PLACED_DB names a database of another variant, such as the ECO stage's,
# whose first global placement lies in this variant.
if {[info exists ::env(PLACED_DB)]} {
    set placed_db $::env(PLACED_DB)
}
set first_db [file join $::env(RESULTS_DIR) 3_3_place_gp.odb]
set chain_list [file join $::env(RESULTS_DIR) scan_chains.txt]
foreach path [list $placed_db $first_db $chain_list] {
    if {![file exists $path]} {
        error "check_floorplan: missing $path"
    }
}
read_db $placed_db
if {[info exists ::env(CHECK_FLOORPLAN_CASE)]} {
    puts "check_floorplan: applying $::env(CHECK_FLOORPLAN_CASE)"
    source $::env(CHECK_FLOORPLAN_CASE)
}

set failures 0
proc verdict {name problems summary} {
    global failures
    if {[llength $problems]} {
        incr failures
        foreach problem [lrange $problems 0 19] {
            puts "FAIL $name: $problem"
        }
        if {[llength $problems] > 20} {
            puts "FAIL $name: [expr {[llength $problems] - 20}] more"
        }
    } else {
        puts "PASS $name: $summary"
    }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]

# UTILIZATION
# Cells and SRAMs over the core at first placement, taps left out.
proc utilization {block} {
    set unit [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}
set first [odb::dbDatabase_create]
odb::read_db $first $first_db
set first_utilization [utilization [[$first getChip] getBlock]]
set problems {}
if {abs($first_utilization - 52.0) > 2.0} {
    lappend problems [format "%.1f%% at first placement, target 52%% within 2 points" $first_utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.01} {
    lappend problems [format "core is %.3f times as wide as tall, not 1.5" $aspect]
}
verdict utilization $problems [format "%.1f%% at first placement, %.1f%% placed, core %.2f x %.2f um" \
    $first_utilization [utilization $block] [rdo::um [$core dx]] [rdo::um [$core dy]]]

# SRAMS
set problems {}
set sets [rdo::sram_sets]
set grid_tolerance [rdo::dbu 0.054]
foreach set_index {0 1} srams $sets {
    lassign $srams low high
    foreach inst $srams {
        set name [$inst getName]
        if {[$inst getOrient] ne "R0"} {
            lappend problems "$name is [$inst getOrient], pins must face west (R0)"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        lassign [rdo::box_of $inst] x0 y0 x1 y1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set box [$iterm getBBox]
            if {[$box xMin] != $x0} {
                lappend problems "$name/[[$iterm getMTerm] getName] is not on the west edge"
                break
            }
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend problems "$name leaves the core"
        }
        if {$set_index == 0 && [$core yMax] - $y1 > $grid_tolerance} {
            lappend problems "$name of set 0 is [rdo::um [expr {[$core yMax] - $y1}]] um off the north edge"
        }
        if {$set_index == 1 && $y0 - [$core yMin] > $grid_tolerance} {
            lappend problems "$name of set 1 is [rdo::um [expr {$y0 - [$core yMin]}]] um off the south edge"
        }
    }
    set high_box [rdo::box_of $high]
    set low_box [rdo::box_of $low]
    if {[$core xMax] - [lindex $high_box 2] > $grid_tolerance} {
        lappend problems "[$high getName] is not flush with the east edge"
    }
    set channel [rdo::um [expr {[lindex $high_box 0] - [lindex $low_box 2]}]]
    if {abs($channel - $rdo::channel_um) > 0.1} {
        lappend problems "channel of set $set_index is $channel um, not $rdo::channel_um"
    }
}

# Keep-outs: no cell within the row halo of an SRAM.
set halo [rdo::dbu 1.08]
set keepouts {}
foreach srams $sets {
    foreach inst $srams {
        lassign [rdo::box_of $inst] x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}] [$inst getName]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [rdo::box_of $inst] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout k0 l0 k1 l1 name
        if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
            if {[incr intruders] <= 5} {
                lappend problems "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr channel_blockages
    }
}
if {$channel_blockages != 2} {
    lappend problems "expected two soft blockages over the SRAM channels, found $channel_blockages"
}
# Pass-through registers sit in the gap between the two sets, so the bus
# crosses the SRAM column and stays out of the center.
proc port_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [rdo::driver_of $net]
        if {$driver eq "NULL" || ![rdo::is_repeater [$driver getInst]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set gap_x0 [expr {[lindex [rdo::box_of [lindex $sets 0 0]] 0] - [rdo::dbu $rdo::channel_um]}]
set gap_y0 [lindex [rdo::box_of [lindex $sets 1 0]] 3]
set gap_y1 [lindex [rdo::box_of [lindex $sets 0 0]] 1]
set passthrough 0
set outside 0
foreach inst [rdo::scan_flops] {
    if {![string match pt_in_* [port_source [[$inst findITerm D] getNet]]]} continue
    incr passthrough
    lassign [rdo::box_of $inst] x0 y0 x1 y1
    if {$x0 < $gap_x0 || $y0 < $gap_y0 || $y1 > $gap_y1} {
        incr outside
    }
}
if {$passthrough != 264} {
    lappend problems "found $passthrough pass-through registers, not 264"
}
if {$outside > 264 / 20} {
    lappend problems "$outside pass-through registers lie outside the gap between the SRAM sets"
}

verdict srams $problems "four SRAMs R0 with pins west, flush north-east and south-east, channels $rdo::channel_um um, keep-outs clear, $passthrough pass-through registers with $outside outside the gap"

# PINS
set sides {}
foreach name [rdo::bits {in_valid 0 in_ready 0 in_data 96 scan_in 8 scan_out 8}] { dict set sides $name west }
foreach name {clk rst_n scan_en} { dict set sides $name west }
foreach name [rdo::bits {rec_valid 0 rec_data 48 res_valid 0 res_data 52 res_ready 0}] { dict set sides $name east }
foreach name [rdo::bits {pt_in_data 256 pt_in_side 8}] { dict set sides $name north }
foreach name [rdo::bits {pt_out_data 256 pt_out_side 8}] { dict set sides $name south }
set side_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

proc pin_shape {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

lassign [lindex $sets 0] north_low north_high
lassign [lindex $sets 1] south_low south_high
set gap_lo [lindex [rdo::box_of $south_high] 3]
set gap_hi [lindex [rdo::box_of $north_high] 1]
set problems {}
set shapes {}
set strap_cache {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $sides $name]} {
        lappend problems "$name is no port of the block's plan"
        continue
    }
    set shape [pin_shape $bterm]
    if {$shape eq ""} {
        lappend problems "$name is not placed"
        continue
    }
    dict set shapes $name $shape
    lassign $shape layer x0 y0 x1 y1
    set side [dict get $sides $name]
    set on_side [switch $side {
        west  { expr {$x0 == [$die xMin]} }
        east  { expr {$x1 == [$die xMax]} }
        north { expr {$y1 == [$die yMax]} }
        south { expr {$y0 == [$die yMin]} }
    }]
    if {!$on_side} {
        lappend problems "$name is not on the $side edge"
    }
    if {$layer ni [dict get $side_layers $side]} {
        lappend problems "$name is on $layer, not on [dict get $side_layers $side]"
    }
    if {$side eq "east" && ($y0 < $gap_lo || $y1 > $gap_hi)} {
        lappend problems "$name is not between the two SRAM sets"
    }

    # Track grid and straps
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$side in {north south}} {
        set center [expr {($x0 + $x1) / 2}]
        set tracks [$grid getGridX]
        set axis x
    } else {
        set center [expr {($y0 + $y1) / 2}]
        set tracks [$grid getGridY]
        set axis y
    }
    if {[lsearch -exact -integer $tracks $center] < 0} {
        lappend problems "$name is off the $layer track grid"
    }
    set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    # The straps of a layer are collected once: rdo::strap_spans walks every
    # net of the block, and for each pin it took most of the check's time.
    if {![dict exists $strap_cache "$layer $axis"]} {
        dict set strap_cache "$layer $axis" [rdo::strap_spans $layer $axis]
    }
    foreach span [dict get $strap_cache "$layer $axis"] {
        if {$center + $reach > [lindex $span 0] && $center - $reach < [lindex $span 1]} {
            lappend problems "$name touches a supply strap on $layer"
            break
        }
    }
}
foreach name [dict keys $sides] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend problems "port $name is missing"
    }
}

# Twins: each north pin has its south pin on the same layer at the same x.
foreach north [rdo::bits {pt_in_data 256 pt_in_side 8}] {
    set south [string map {pt_in_ pt_out_} $north]
    if {![dict exists $shapes $north] || ![dict exists $shapes $south]} {
        lappend problems "$north has no twin $south"
        continue
    }
    lassign [dict get $shapes $north] north_layer n0 - n1 -
    lassign [dict get $shapes $south] south_layer s0 - s1 -
    if {$north_layer ne $south_layer || $n0 != $s0 || $n1 != $s1} {
        lappend problems [format "%s twin %s: %s at x %.3f against %s at x %.3f" $north $south \
            $north_layer [rdo::um $n0] $south_layer [rdo::um $s0]]
    }
}
verdict pins $problems "[dict size $shapes] pins on their edges and layers, on tracks, clear of straps, 264 twins aligned"

# ROUTING LAYERS
set problems {}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2} || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend problems "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within M1 to M7"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
if {[dict keys $supply_layers] ne "M7"} {
    lappend problems "supply pins on [dict keys $supply_layers], not on M7 alone"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                lappend problems "[$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}
verdict layers $problems "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply pins on M7"

# SCAN
set problems {}
set flops [rdo::scan_flops]
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend problems "[$inst getName] is no scan flop"
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
    if {![rdo::fed_from [[$inst findITerm SE] getNet] $scan_enable]} {
        lappend problems "[$inst getName] SE is not driven by scan_en"
    }
}

# Walk every chain back from its output port to its input port.
proc chain_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
        }
        set driver [rdo::driver_of $net]
        if {$driver eq "NULL"} {
            return [list none {}]
        }
        set inst [$driver getInst]
        if {![rdo::is_repeater $inst]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none {}]
}

lassign [rdo::reset_stages $flops] reset_first reset_second
set seen {}
set lengths {}
set traced {}
for {set k 0} {$k < $rdo::chain_count} {incr k} {
    set order {}
    lassign [chain_source [[$block findBTerm "scan_out\[$k\]"] getNet]] kind item
    while {$kind eq "inst"} {
        if {![string match SDFH* [[$item getMaster] getName]] || [dict exists $seen $item]} {
            lappend problems "chain $k reaches [$item getName], which is no free scan flop"
            break
        }
        dict set seen $item 1
        set order [linsert $order 0 [$item getName]]
        lassign [chain_source [[$item findITerm SI] getNet]] kind item
    }
    if {$kind ne "port" || $item ne "scan_in\[$k\]"} {
        lappend problems "chain $k does not start at scan_in\[$k\]"
    }
    lappend lengths [llength $order]
    if {[lindex $order end] eq [$reset_first getName]} {
        lappend problems "chain $k ends on the first reset synchronizer stage"
    }
    set first_at [lsearch -exact $order [$reset_first getName]]
    if {$first_at >= 0 && [lindex $order [expr {$first_at + 1}]] ne [$reset_second getName]} {
        lappend problems "the first reset stage is not followed by the second in chain $k"
    }
    foreach name $order position [lsearch -all $order *] {
        lappend traced "$k $position $name"
    }
}
if {[dict size $seen] != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 2} {
    lappend problems "chains are $shortest to $longest flops long"
}
set listed {}
set file [open $chain_list]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    lappend listed $line
}
close $file
if {$listed ne $traced} {
    lappend problems "the chain list in [file tail $chain_list] differs from the netlist"
}
verdict scan $problems "[llength $flops] scan flops in $rdo::chain_count chains of $shortest to $longest, chain list matches"

if {$failures} {
    error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"

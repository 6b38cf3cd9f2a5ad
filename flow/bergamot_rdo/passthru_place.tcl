source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]
source [file join $::env(BLOCK_FLOW_DIR) scan_lib.tcl]

# The flow sources its hooks inside a procedure, so what the procedures
# below share lives in a namespace of its own.
namespace eval passthru {
    variable rows {}
    variable occupied {}
}

set block [rdo::block]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$port_master eq "NULL"} {
    error "passthru_place: no BUFx2_ASAP7_75t_L in the libraries"
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_x {name} {
    set box [[[rdo::block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Move every load of a net, or its driver, onto a new net behind a port
# buffer. The port keeps its own net, as buffer_ports leaves it.
proc insert_port_buffer {net side index port_master} {
    set block [rdo::block]
    set buffer [odb::dbInst_create $block $port_master "passthru_${side}_buffer_$index"]
    set inner [odb::dbNet_create $block "passthru_${side}_net_$index"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$side eq "in"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    return $buffer
}

# TRACE
# North port, its buffer, the register's D; south port, its buffer, then
# back through the inverter to the same register's QN.
set bits [rdo::bits {pt_in_data 256 pt_in_side 8} 1]
set registers {}
set in_buffers {}
set out_buffers {}
set inserted 0
foreach north $bits index [lsearch -all $bits *] {
    set south [string map {pt_in_ pt_out_} $north]

    set net [[$block findBTerm $north] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set in_buffer [[lindex $loads 0] getInst]
    } else {
        set in_buffer [insert_port_buffer $net in $index $port_master]
        incr inserted
    }
    # buffer_ports runs after this hook and would give the south ports a
    # second buffer. It passes over a port whose net is marked do-not-touch.
    $net setDoNotTouch 1
    set loads [[[$in_buffer findITerm Y] getNet] getITerms]
    set register NULL
    foreach iterm $loads {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set register [$iterm getInst]
        }
    }
    if {$register eq "NULL" || [llength $loads] != 2} {
        error "passthru_place: $north does not reach a single register through [$in_buffer getName]"
    }

    set net [[$block findBTerm $south] getNet]
    set driver [rdo::driver_of $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set out_buffer [$driver getInst]
    } else {
        set out_buffer [insert_port_buffer $net out $index $port_master]
        incr inserted
    }
    $net setDoNotTouch 1
    set driver [rdo::driver_of [[$out_buffer findITerm A] getNet]]
    for {set depth 0} {$depth < 4 && $driver ne "NULL" && [rdo::is_repeater [$driver getInst]]} {incr depth} {
        set driver [rdo::driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [$driver getInst] ne $register || [[$driver getMTerm] getName] ne "QN"} {
        error "passthru_place: $south is not driven from the register of $north"
    }

    lappend registers $register
    lappend in_buffers $in_buffer
    lappend out_buffers $out_buffer
}
puts "passthru_place: [llength $registers] registers traced, $inserted port buffers inserted"

# New port buffers come without supply connections.
global_connect

# GAP ROWS
# Full rows between the halos of the two SRAM sets, south to north.
lassign [rdo::sram_sets] north_set south_set
set halo [rdo::dbu 1.08]
set gap_lo [expr {max([lindex [rdo::box_of [lindex $south_set 0]] 3], [lindex [rdo::box_of [lindex $south_set 1]] 3]) + $halo}]
set gap_hi [expr {min([lindex [rdo::box_of [lindex $north_set 0]] 1], [lindex [rdo::box_of [lindex $north_set 1]] 1]) - $halo}]
set span_lo [pin_x [lindex $bits 0]]
set span_hi $span_lo
foreach name $bits {
    set span_lo [expr {min($span_lo, [pin_x $name])}]
    set span_hi [expr {max($span_hi, [pin_x $name])}]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $gap_lo && [$box yMax] <= $gap_hi && [$box xMin] < $span_lo && [$box xMax] > $span_hi} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
set passthru::rows $rows
if {[llength $rows] < 40} {
    error "passthru_place: [llength $rows] rows in the gap between the SRAM sets"
}

# OBSTACLES
# Fixed cells (taps), SRAMs with their halos, hard blockages and vertical
# supply shapes on the cell layers, as {x0 x1} intervals per row.
proc occupy {row_index x0 x1} {
    dict lappend passthru::occupied $row_index [list $x0 $x1]
}

proc occupy_box {x0 y0 x1 y1} {
    foreach row $passthru::rows index [lsearch -all $passthru::rows *] {
        set box [$row getBBox]
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            occupy $index $x0 $x1
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [rdo::box_of $inst] x0 y0 x1 y1
        occupy_box [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
    } elseif {[$inst isFixed] && [lsearch -exact $registers $inst] < 0 && [lsearch -exact $in_buffers $inst] < 0 && [lsearch -exact $out_buffers $inst] < 0} {
        occupy_box {*}[rdo::box_of $inst]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > 2 || [$sbox getDX] >= [$sbox getDY]} continue
            occupy_box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
    }
}

# Nearest free sites in a row to a target center, searched outward.
proc place_in_row {inst row_index target} {
    set row [lindex $passthru::rows $row_index]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set taken [expr {[dict exists $passthru::occupied $row_index] ? [dict get $passthru::occupied $row_index] : {}}]
    set start [expr {round(double($target - $width / 2 - [$box xMin]) / $site)}]
    for {set step 0} {$step < 2000} {incr step} {
        set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
        set x0 [expr {[$box xMin] + ($start + $offset) * $site}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        set clear 1
        foreach interval $taken {
            if {$x0 < [lindex $interval 1] && $x1 > [lindex $interval 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x0 [$box yMin]
            $inst setPlacementStatus FIRM
            occupy $row_index $x0 $x1
            return
        }
    }
    error "passthru_place: no room for [$inst getName] in [$row getName]"
}

# BANDS
# Each band holds one cell per bit in columns of consecutive bits, each
# under its pins, filled to half so that the inverters and the logic that
# global placement brings into the gap fit between the columns. Input
# buffers take the north edge of the gap, output buffers the south edge,
# registers the middle, so that each port net crosses one SRAM set only.
proc band_rows {cells span} {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    return [expr {int(ceil($width / (0.5 * $span)))}]
}

proc place_band {cells bits span first_row direction} {
    set count [band_rows $cells $span]
    foreach inst $cells name $bits index [lsearch -all $bits *] {
        set row_index [expr {$first_row + $direction * ($index % $count)}]
        place_in_row $inst $row_index [pin_x $name]
    }
}

set last [expr {[llength $rows] - 1}]
set span [expr {$span_hi - $span_lo}]
set in_rows [band_rows $in_buffers $span]
set out_rows [band_rows $out_buffers $span]
set register_rows [band_rows $registers $span]
set middle [expr {([llength $rows] - $register_rows) / 2}]
if {$middle < $out_rows || $middle + $register_rows > $last - $in_rows} {
    error "passthru_place: the bands overlap in [llength $rows] gap rows"
}
place_band $in_buffers $bits $span $last -1
place_band $out_buffers $bits $span 0 1
place_band $registers $bits $span $middle 1
puts [format "passthru_place: registers in %d rows from y %.3f, input buffers in %d rows, output buffers in %d rows, pins x %.3f to %.3f" \
    $register_rows [rdo::um [[[lindex $rows $middle] getBBox] yMin]] $in_rows $out_rows [rdo::um $span_lo] [rdo::um $span_hi]]

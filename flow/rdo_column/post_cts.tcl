# CONSTRAINTS
# The flow has dropped SDC_FILE by this stage, so the path comes from
# COLUMN_SDC. With the tree built, the clock is propagated.
set ::clock_tree_built 1
set ::column_arrival_corner slow
source $::env(COLUMN_SDC)
estimate_parasitics -placement

# COPY CLOCK PINS
foreach plane {0 1 2} {
    set pin [get_pins u_plane$plane/clk]
    puts [format "post_cts: u_plane%s/clk arrival %s" $plane [get_property $pin arrival_max_rise]]
}

# COPY CLOCK PIN BUFFERS
# The tree builder takes a copy's clk pin as one sink and leaves its leaf
# buffer where the tree balances, not at the pin. On the column of the
# clock round's views, clkbuf_1_1_1_clk stood 80 um south of u_plane0's clk
# pin and reached it over M3 (2.5 kohm), and clknet_1_0_1_clk served both
# u_plane1 and u_plane2. Flat timing with the copies' side of the clk net
# (26.5 fF of port wire inside each copy, scripts/flat_spef.py) then read
# 85 ps of wire delay and 260 ps of slew at the copy's first clock buffer
# at FF. Each copy's clk pin gets a buffer of its own beside it, so the
# long wire drives only that buffer's input, and the buffer the port wire.
set block [ord::get_db_block]
set pin_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
if {$pin_buffer_master eq "NULL"} {
    error "post_cts: no BUFx16f_ASAP7_75t_L"
}
set pin_buffer_gap [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
foreach plane {0 1 2} {
    set copy [$block findInst u_plane$plane]
    set iterm [$copy findITerm clk]
    set tree_net [$iterm getNet]
    if {$tree_net eq "NULL"} {
        error "post_cts: u_plane$plane/clk is not connected"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        error "post_cts: u_plane$plane/clk has no pin shape"
    }
    set buffer [odb::dbInst_create $block $pin_buffer_master "clkpin_buf_$plane"]
    set net [odb::dbNet_create $block "clkpin_net_$plane"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$pin_x - $pin_buffer_gap - [$pin_buffer_master getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: u_plane%s/clk driven by clkpin_buf_%s beside the pin, from %s" $plane $plane [$tree_net getName]]
}
global_connect
estimate_parasitics -placement
foreach plane {0 1 2} {
    set pin [get_pins u_plane$plane/clk]
    puts [format "post_cts: u_plane%s/clk arrival %s behind its pin buffer" $plane [get_property $pin arrival_max_rise]]
}

# BROADCAST INPUTS
# A port buffer whose net reaches more than one copy drives a wire along
# the column's height. rst_n's BUFx4 drove 27 fF with 95 ps of slew and,
# in flat timing of the routed block under the column, missed its 455 ps
# budget to the copies' synchronizers by 12.5 ps in shift mode at SS, which
# the views (without the block's OCV) did not show. Such buffers take the
# BUFx12f of their flavor before repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] eq "CLOCK"} continue
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^BUFx\d+f?_(ASAP7_75t_\w+)$} $master_name -> flavor]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set copies {}
        foreach load [$out getITerms] {
            if {[regexp {^(u_plane\d)$} [[$load getInst] getName] -> copy]} {
                dict set copies $copy 1
            }
        }
        if {[dict size $copies] < 2 || $master_name eq "BUFx12f_$flavor"} continue
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_$flavor]
        puts "post_cts: [$bterm getName] port buffer [$inst getName] $master_name to BUFx12f_$flavor ([dict size $copies] copies)"
    }
}
estimate_parasitics -placement

# REPAIR
# Setup binds at the slow corner and hold at the fast one. With the tree
# built, the SDC counts the port delays from a copy's clk pin, which each
# corner times with its own delays, plus the copies' insertion at the slow
# corner for the latest times and at the fast one for the earliest
# (rdo_column.sdc). Both repairs, and the later stages, read the same
# constraints. The third pass read them again between the repairs with
# one corner's insertion for both corners, and its hold repair at the slow
# corner added buffers that cost res_ready[2] 43 ps of setup.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

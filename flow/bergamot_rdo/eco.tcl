source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]
source [file join $::env(BLOCK_FLOW_DIR) scan_lib.tcl]

# ROUTED DESIGN
set source_dir $::env(ECO_SOURCE_DIR)
read_db [file join $source_dir 6_final.odb]
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ROUTING SETTINGS
# The flow's stages set these at load time; the ECO reads the database
# directly, so it sets the same layers and the same global-route
# adjustments again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# PARASITICS
# The routed wires were extracted by eco_extract.tcl in a session of its
# own, and are read here for both corners. This session does not extract
# before routing, so the wires that it keeps are the router's.
set spef [file join $::env(RESULTS_DIR) eco_before.spef]
if {![file exists $spef]} {
    error "eco: no $spef; eco_extract.tcl runs first"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
source [file join $::env(BLOCK_FLOW_DIR) eco_wires.tcl]
# Each later read of the SPEF with the new nets' trees names pins that the
# session moved to new nets, which the reader skips with STA-1651, one line
# a pin: expected, and not printed.
suppress_message STA 1651
eco_wires::calibrate $block $spef 50
namespace eval eco {}
# A cell and its output net under names that the database does not hold
# yet: a second round runs on a database that has the first round's
# eco_* cells and nets, and dbInst_create returns NULL for a name in use.
proc eco::create {block master base net_base} {
    set index 0
    while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${net_base}_$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block $master ${base}_$index]
    set net [odb::dbNet_create $block ${net_base}_$index]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: cannot create ${base}_$index and ${net_base}_$index"
    }
    return [list $inst $net]
}
proc eco::report {stage} {
    puts "eco: $stage"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
eco::report "before repair"

# STATE BEFORE REPAIR
# Each instance's master and place, and each net's pins, so that the nets
# whose pins changed or moved can be found afterwards.
proc eco::instance_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}
proc eco::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before [eco::instance_state $block]
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [eco::net_pins $net]
}
# Nets made from here on get estimated wires (eco_wires.tcl) before each
# repair that follows.
set ::eco::known_nets $pins_before
proc eco::estimate_new_wires {stage} {
    set nets [eco_wires::new_nets [ord::get_db_block] $::eco::known_nets]
    eco_wires::annotate $nets $::env(RESULTS_DIR) {slow fast} [file join $::env(RESULTS_DIR) eco_before.spef]
    eco::report "$stage, new nets with estimated wires"
}

# Fillers leave room for the new buffers.
remove_fillers
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental

# CLOCK LEAVES
# On the routed block of the second pass one leaf, clkbuf_leaf_7_clk_regs,
# drove two groups of registers 27 um west and 24 um east of it; the west
# group saw 325 ps of clock slew at SS and arrived 108 ps after the leaf
# buffer (insertion 436.2 ps against 350, clock slew 326.2 ps at TT against
# 60). A leaf whose register clock pins see more than 60 ps of slew at the
# slow corner (sign-off's limit, judged at TT, where slews are lower) has its
# registers split in two groups by location. A group whose centre lies more
# than 10 um from the leaf buffer gets a copy of that buffer at its centre,
# fed from the leaf's own branch net, as the SRAM clock pins are after the
# tree (post_cts.tcl): the copy replaces the leaf's stage, so the group
# arrives as the other leaves do.
set clock_slew_limit 60.0
set far_group_um 10.0
proc eco::register_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc eco::centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $iterms]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}
# Two groups by location: seeded by the two registers farthest apart along
# the wider side of the group's box, then ten rounds of nearest centre.
proc eco::two_groups {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set centres [list [[[lindex $sorted 0 0] getInst] getLocation] [[[lindex $sorted end 0] getInst] getLocation]]
    for {set round 0} {$round < 10} {incr round} {
        set groups [list {} {}]
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            set best 0
            set best_distance {}
            foreach index {0 1} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $iterm]]
        }
        set centres [lmap group $groups {expr {[llength $group] ? [eco::centre $group] : [list 0 0]}}]
    }
    return [lsearch -all -inline -not $groups {}]
}
set split_leaves 0
set clock_copies 0
foreach net [$block getNets] {
    set driver [rdo::driver_of $net]
    if {$driver eq "NULL" || ![rdo::is_repeater [$driver getInst]]} continue
    set registers [eco::register_clock_pins $net]
    if {![llength $registers]} continue
    set worst 0.0
    foreach iterm $registers {
        set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]]
        if {[llength $pin] != 1} {
            error "eco: no single timing pin for [[$iterm getInst] getName]/CLK"
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= $clock_slew_limit} continue
    set leaf [$driver getInst]
    set branch_net [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    incr split_leaves
    puts [format "eco: leaf %s drives %d registers, worst clock slew %.1f ps" [$leaf getName] [llength $registers] $worst]
    if {$split_leaves > 10} {
        error "eco: more than ten leaves over the clock slew limit; the tree needs rebuilding, not an ECO"
    }
    foreach group [eco::two_groups $registers] {
        lassign [eco::centre $group] cx cy
        set distance [expr {abs($cx - $leaf_x) + abs($cy - $leaf_y)}]
        if {[rdo::um $distance] <= $far_group_um} {
            puts [format "eco:   %d registers %.1f um from the leaf stay on it" [llength $group] [rdo::um $distance]]
            continue
        }
        lassign [eco::create $block [$leaf getMaster] eco_clkbuf eco_clk] copy copy_net
        set name [$copy getName]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $branch_net
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        puts [format "eco:   %d registers %.1f um from the leaf moved to %s at (%.2f, %.2f)" \
            [llength $group] [rdo::um $distance] $name [rdo::um $cx] [rdo::um $cy]]
        incr clock_copies
    }
}
puts "eco: $split_leaves leaves split, $clock_copies leaf buffer copies"
global_connect
eco::report "after the clock leaves"

# LONG LOADED NETS
# repair_design in this session sees no parasitics of its own (EST-0027)
# and, on the routed block of the second pass, found 4 of the nets that the
# extracted wires put over the slew limit: 84 pins over 320 ps at SS, on
# nets of 41 to 120 loads spread over up to 28 x 56 um (worst 421 ps, 54
# loads of a BUFx5 over 24 x 34 um). A signal net whose loads see more than
# the threshold below at either corner has its loads split by location into groups of at most 12, each behind a
# BUFx4f at the group's centre, fed from the net. On the third pass the
# threshold was 280 ps, and u_rate_est/net34304, under it before the ECO,
# read 385.4 ps once routed again: the threshold is now the flow's slew
# margin, a fifth under the limit.
set slew_split_ps 256.0
set slew_group_size 12
set slew_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc eco::groups_of {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set halves [eco::two_groups $iterms]
    if {[llength $halves] < 2} {
        return [list $iterms]
    }
    set groups {}
    foreach half $halves {
        lappend groups {*}[eco::groups_of $half $size]
    }
    return $groups
}
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $slew_split_ps} continue
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $slow_nets $net_name] || [dict get $slow_nets $net_name] < $slew} {
        dict set slow_nets $net_name $slew
    }
}
set slew_buffers 0
foreach {net_name worst} $slow_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
        error "eco: slew: no net $net_name"
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        puts [format "eco: slew: %s (%.1f ps) left: clock or port net" $net_name $worst]
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set groups [eco::groups_of $loads $slew_group_size]
    foreach group $groups {
        lassign [eco::create $block $slew_master eco_slewbuf eco_slew] buffer group_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $group_net
        }
        lassign [eco::centre $group] cx cy
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        incr slew_buffers
    }
    puts [format "eco: slew: %s (%.1f ps, %d loads) split in %d groups" $net_name $worst [llength $loads] [llength $groups]]
}
puts "eco: slew: [dict size $slow_nets] nets, $slew_buffers buffers"
global_connect
eco::report "after splitting long loaded nets"

# USEFUL SKEW
# On the routed block of the second pass every failing setup endpoint had
# at least 100 ps of setup slack on the paths it launches and of hold slack
# at its D pin (worst product_third[1][17], -67.8 ps, arriving at 306 ps).
# A register that still fails, whose clock arrives early enough that one
# more buffer keeps it within the insertion limit, and whose launched paths
# and hold have room, gets its clock through one more buffer: a BUFx4 fed
# from its leaf net, placed at the centre of the registers that it takes
# from that leaf. A stage is reckoned at 30 ps, and 5 ps are kept in hand.
# The limit is the 350 ps insertion target at SS. With ECO_SKEW_LIMIT=tree
# it is the latest register clock arrival of the block as it stands, where
# that is later: the buffer then adds no insertion to the block's figure
# (the tree of the fourth pass has registers at up to about 380 ps behind
# the clock gates, while the decision unit's failing registers arrive at
# about 320 ps, launched by registers that arrive about 325 ps).
set skew_stage_ps 30.0
set skew_limit_ps 350.0
if {[info exists ::env(ECO_SKEW_LIMIT)] && $::env(ECO_SKEW_LIMIT) eq "tree"} {
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    puts [format "eco: skew: latest register clock arrival %.1f ps" $latest]
    set skew_limit_ps [expr {max($skew_limit_ps, $latest)}]
}
set skew_arrival_limit_ps [expr {$skew_limit_ps - 5.0 - $skew_stage_ps}]
puts [format "eco: skew: registers arriving up to %.1f ps may take a buffer" $skew_arrival_limit_ps]
# The launched paths and the hold at D must keep 40 ps beyond what the
# register needs. With ECO_SKEW_HOLD_ROOM the hold room is another figure:
# hold is judged at FF, where the buffer adds less than the 30 ps reckoned
# at SS, and the hold repair follows in this session (the fourth pass's
# failing entry_dct_lower registers have 30.5 ps of hold at FF for a
# 26.6 ps need).
set skew_room_ps 40.0
set skew_hold_room_ps [expr {[info exists ::env(ECO_SKEW_HOLD_ROOM)] ? $::env(ECO_SKEW_HOLD_ROOM) : $skew_room_ps}]
set skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
# With ECO_SKEW_MEASURED=1 the buffer's delay is measured, not reckoned.
# On the fifth pass's first ECO database u_decide/copy_dct[1] failed by
# 8.3 ps and launched a path with 29.4 ps, so the 30 ps reckoning and the
# 40 ps of room kept it from any buffer, and the second round left it at
# -10.5 ps routed. Each failing register whose clock arrives within the
# limit and whose hold at D has its need gets a buffer; then, on the
# estimated wires, each buffer is given in turn every master of
# skew_masters, and keeps the one under which the worse of its registers'
# setup slack at D and the slack of the paths that they launch is best.
# That centres each register between the path that it captures and the
# path that it launches. A buffer under which that figure is no better
# than without it, or under which a register arrives later than 5 ps
# before the limit, is taken out again and its registers go back to their
# leaf. Hold is left to the hold repair that follows, as with
# ECO_SKEW_HOLD_ROOM=0. A buffer kept in SLVT leaves eco_vt.tcl room to
# slow it after routing, where its registers still fail.
set skew_measured [expr {[info exists ::env(ECO_SKEW_MEASURED)] && $::env(ECO_SKEW_MEASURED) == 1}]
set skew_masters {}
foreach size {2 3 4} {
    foreach vt {R L SL} {
        lappend skew_masters BUFx${size}_ASAP7_75t_$vt
    }
}
proc eco::skew_figures {iterms} {
    set setup Inf
    set launched Inf
    set arrival -Inf
    foreach iterm $iterms {
        set name [[$iterm getInst] getName]
        set setup [expr {min($setup, [get_property [get_pins $name/D] slack_max])}]
        set launched [expr {min($launched, [get_property [get_pins $name/QN] slack_max])}]
        set arrival [expr {max($arrival, [get_property [get_pins $name/CLK] arrival_max_rise])}]
    }
    return [list $setup $launched $arrival]
}
proc eco::useful_skew {} {
    upvar #0 block block skew_arrival_limit_ps skew_arrival_limit_ps skew_room_ps skew_room_ps \
        skew_hold_room_ps skew_hold_room_ps skew_master skew_master skew_measured skew_measured \
        skew_limit_ps skew_limit_ps skew_masters skew_masters
    set skew_buffers 0
    set arrival_limit [expr {$skew_measured ? $skew_limit_ps - 5.0 : $skew_arrival_limit_ps}]
    if {$skew_measured} {
        puts [format "eco: skew: measured: registers arriving up to %.1f ps, before and after their buffer, may take one" $arrival_limit]
    }
    set report_file [file join $::env(REPORTS_DIR) eco_setup_endpoints.rpt]
    report_checks -path_delay max -format end -group_path_count 500 -endpoint_path_count 1 -slack_max 0 -digits 1 > $report_file
    set groups {}
    set handle [open $report_file]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)/D\s} $line -> cell_name]} continue
        set data_pin [get_pins -quiet $cell_name/D]
        set clock_pin [get_pins -quiet $cell_name/CLK]
        set out_pin [get_pins -quiet $cell_name/QN]
        if {[llength $data_pin] != 1 || [llength $clock_pin] != 1 || [llength $out_pin] != 1} continue
        set slack [get_property $data_pin slack_max]
        set hold [get_property $data_pin slack_min]
        set launched [get_property $out_pin slack_max]
        set arrival [get_property $clock_pin arrival_max_rise]
        set need [expr {-$slack}]
        if {$arrival > $arrival_limit || $hold < $need + $skew_hold_room_ps
            || (!$skew_measured && $launched < $need + $skew_room_ps)} {
            puts [format "eco: skew: %s (%.1f ps) kept: clock at %.1f ps, hold %.1f ps, launched %.1f ps" \
                $cell_name $slack $arrival $hold $launched]
            continue
        }
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: skew: no instance $cell_name"
        }
        set iterm [$inst findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    close $handle
    set made {}
    foreach {net_name iterms} $groups {
        set before [eco::skew_figures $iterms]
        set leaf_net [$block findNet $net_name]
        lassign [eco::create $block $skew_master eco_skewbuf eco_skew_clk] buffer net
        set name [$buffer getName]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [eco::centre $iterms] cx cy
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        puts [format "eco: skew: %s takes %d registers from %s" $name [llength $iterms] $net_name]
        lappend made [list $buffer $net $leaf_net $iterms $before]
        incr skew_buffers
    }
    global_connect
    eco::estimate_new_wires "after useful skew"
    if {!$skew_measured} {
        puts "eco: skew: $skew_buffers buffers"
        return
    }
    foreach item $made {
        lassign $item buffer net leaf_net iterms before
        lassign $before setup0 launched0 arrival0
        set name [$buffer getName]
        set best ""
        set best_score [expr {min($setup0, $launched0)}]
        foreach master $skew_masters {
            replace_cell $name $master
            lassign [eco::skew_figures $iterms] setup launched arrival
            set score [expr {min($setup, $launched)}]
            puts [format "eco: skew: %s as %s: setup %.1f ps, launched %.1f ps, clock at %.1f ps (before: %.1f, %.1f, %.1f)" \
                $name $master $setup $launched $arrival $setup0 $launched0 $arrival0]
            if {$arrival <= $arrival_limit && $score > $best_score} {
                set best $master
                set best_score $score
            }
        }
        if {$best ne ""} {
            replace_cell $name $best
            puts [format "eco: skew: %s kept as %s (%.1f ps)" $name $best $best_score]
            continue
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        puts "eco: skew: $name taken out; its registers go back to [$leaf_net getName]"
        incr skew_buffers -1
    }
    puts "eco: skew: $skew_buffers buffers"
    global_connect
    eco::report "after the measured useful skew"
}

# REPAIR
# With the flow's margins. Each repair is followed by estimated wires on
# the nets that it made, and the setup repair runs until the estimate
# passes or three rounds have run. The setup margin (ECO_SETUP_MARGIN,
# default 10 ps) is kept for what the estimate misses: the wires of the
# routed nets beside changed cells, which are routed again too.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
eco::estimate_new_wires "after splitting long loaded nets"
repair_design -slew_margin 20 -cap_margin 20 -verbose
eco::estimate_new_wires "after repair_design"
repair_design -slew_margin 20 -cap_margin 20 -verbose
eco::estimate_new_wires "after the second repair_design"
# With ECO_SKEW_FIRST=1 the useful skew comes before the setup repair, so
# that the repair does not resize a path that one clock buffer mends (a
# second round, on a block whose paths are already in SLVT).
set skew_first [expr {[info exists ::env(ECO_SKEW_FIRST)] && $::env(ECO_SKEW_FIRST) == 1}]
if {$skew_first} {
    eco::useful_skew
}
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -verbose
    eco::estimate_new_wires "after setup repair $round"
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} break
}

if {!$skew_first} {
    eco::useful_skew
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
eco::estimate_new_wires "after the second setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco::estimate_new_wires "after hold repair"

# LEGALIZATION
# Every cell that repair left alone is locked, so the legalizer moves only
# new and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# CHANGED NETS
# The nets whose pins changed, or one of whose cells moved or changed
# master, are routed again. Sign-off's routing check on the second pass
# found one spacing spot on M4 between VSS and u_dct_path/net23276 that
# the router did not report; such a net is named in ECO_REROUTE_NETS,
# must exist, and is routed again with them.
set reroute {}
if {[info exists ::env(ECO_REROUTE_NETS)]} {
    lappend reroute {*}$::env(ECO_REROUTE_NETS)
}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco::net_pins $net]} {
        dict set touched $name $net
    } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched $name $net
    }
}
# NEIGHBOURS
# On the third pass the router stopped with the kept wires on the scan
# enable pin of a register that repair had not touched (DRT-1231,
# u_dct_path/level_value[1][14]/SE), beside cells that it had added or
# resized. The nets of every cell whose box lies within ECO_NEIGHBOUR_UM
# (default 0.3 um: the next row and a few sites either side) of a changed
# cell lose their wires too, so that the router finds the pins beside new
# cells free. The cells are binned in 5 um squares to find them.
set neighbour_um [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 0.3}]
set neighbour_halo [rdo::dbu $neighbour_um]
set bin [rdo::dbu 5.0]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend bins "$bx,$by" $inst
        }
    }
}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed_insts $inst
}
set neighbours {}
foreach inst $changed_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $neighbour_halo}]
    set y0 [expr {[$box yMin] - $neighbour_halo}]
    set x1 [expr {[$box xMax] + $neighbour_halo}]
    set y1 [expr {[$box yMax] + $neighbour_halo}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach other [dict get $bins "$bx,$by"] {
                set obox [$other getBBox]
                if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                dict set neighbours [$other getName] $other
            }
        }
    }
}
set neighbour_nets 0
foreach inst [dict values $neighbours] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbour_nets
        }
    }
}
puts "eco: [llength $changed_insts] cells changed, [dict size $neighbours] cells within $neighbour_um um of them, $neighbour_nets more nets routed again"
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name to route again"
    }
    dict set touched $name $net
}
# Only the changed nets lose their wires; the router keeps the others. The
# first ECO run of the second pass kept them too, but had extracted the
# routed wires in the same session first, which rewrote every wire and
# dropped the router's patches: it stopped at 44 GB with 1.5 million
# markers a third of the way through. Extraction now runs in a session of
# its own (eco_extract.tcl). With ECO_REROUTE_ALL = 1 every signal net
# loses its wires and is routed again from the guides.
proc eco::destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
proc eco::signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1}]
if {$reroute_all} {
    set destroyed [eco::destroy_wires [eco::signal_nets $block]]
    puts "eco: [dict size $touched] nets changed; every signal net is routed again ($destroyed wires removed)"
} else {
    set destroyed [eco::destroy_wires [dict values $touched]]
    puts "eco: [dict size $touched] nets changed and routed again ($destroyed wires removed); the other wires stay"
}
global_route -end_incremental
write_db [file join $::env(RESULTS_DIR) 6_0_eco_placed.odb]

# ROUTING
# eco_route.tcl routes the changed nets, in this session, or with
# ECO_ROUTE_APART=1 in a session of its own that reads 6_0_eco_placed.odb:
# the repair session holds both corners' parasitics of the routed block,
# and on the fourth pass's second round the two together went over the
# machine's memory at the router's first iteration (killed at 40 GB).
if {[info exists ::env(ECO_ROUTE_APART)] && $::env(ECO_ROUTE_APART) == 1} {
    puts "eco: 6_0_eco_placed.odb written; eco_route.tcl routes it in a session of its own"
} else {
    source [file join $::env(BLOCK_FLOW_DIR) eco_route.tcl]
}

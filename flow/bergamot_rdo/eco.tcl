source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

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
# Each corner gets its own extraction of the routed wires, so that hold at
# the fast corner is judged on its own delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_before.spef]
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# STATE BEFORE REPAIR
proc instance_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}
set before [instance_state $block]

# REPAIR
# Fillers leave room for the new buffers.
remove_fillers
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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

# TOUCHED NETS
# A net whose pins changed or moved loses its wires, and only those nets are
# routed again.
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
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1 {*}$route_args

# ANTENNAS
# Rerouted long nets can break the antenna rules again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "eco: antenna repair, round $round"
    repair_antennas
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1 {*}$route_args
}
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) eco_after.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) eco_after.spef]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

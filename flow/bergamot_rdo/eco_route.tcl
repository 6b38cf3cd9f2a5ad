# ECO ROUTING
# Routes the nets that eco.tcl left without wires, repairs antennas, fills,
# and writes 6_0_eco.odb and its extracted SPEF for eco_vt.tcl. eco.tcl
# sources it in its own session, or, with ECO_ROUTE_APART=1, it runs in a
# session of its own on 6_0_eco_placed.odb (no parasitics are loaded then
# until the extraction at the end).
if {[catch {ord::get_db_block} loaded_block] || $loaded_block eq "NULL"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db [file join $::env(RESULTS_DIR) 6_0_eco_placed.odb]
    set ::clock_tree_built 1
    source $::env(BLOCK_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    namespace eval eco {}
    proc eco::report {stage} {
        puts "eco: $stage"
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -digits 1
        report_check_types -max_slew -max_capacitance -violators
    }
    puts "eco_route: [file join $::env(RESULTS_DIR) 6_0_eco_placed.odb] read"

    # PINS WITHOUT ACCESS
    # A session that stopped on DRT-1231 leaves the pins that it named in
    # eco_route_pins.txt (eco_route.sh). The nets of every cell within
    # ECO_ROUTE_PIN_UM (default 1 um) of such a pin's cell lose their wires
    # too, and are routed again from new guides. On the fourth pass's second
    # round the router stopped so on u_tile_buf/write_low[16]/SE, whose
    # cell lay beyond 0.3 um of every changed cell.
    set pins_file [file join $::env(RESULTS_DIR) eco_route_pins.txt]
    if {[file exists $pins_file]} {
        source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]
        set block [ord::get_db_block]
        set halo [rdo::dbu [expr {[info exists ::env(ECO_ROUTE_PIN_UM)] ? $::env(ECO_ROUTE_PIN_UM) : 1.0}]]
        set handle [open $pins_file]
        set pins [split [string trim [read $handle]] "\n"]
        close $handle
        set nets {}
        set cells 0
        foreach pin $pins {
            set inst_name [file dirname [string map {\\ {}} $pin]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco_route: no instance $inst_name of pin $pin"
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $halo}]
            set y0 [expr {[$box yMin] - $halo}]
            set x1 [expr {[$box xMax] + $halo}]
            set y1 [expr {[$box yMax] + $halo}]
            foreach other [$block getInsts] {
                set obox [$other getBBox]
                if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                incr cells
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        global_route -start_incremental
        set destroyed 0
        foreach net [dict values $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        global_route -end_incremental
        puts "eco_route: [llength $pins] pins without access; $cells cells near them, [dict size $nets] nets, $destroyed wires removed"
    }
}
set route_args {}
# The same arguments as the flow's detailed routing stage
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A routed block can stop the router (DRT-1231, a pin without an access
# point) on nets that were not touched. The third pass routed every net
# again in the same session after such a stop, and the router then carried
# the 2,136 markers of the stopped run through all 64 iterations unchanged.
# So the session ends here. In eco.tcl's session the make target then runs
# eco.tcl again with ECO_REROUTE_ALL=1; a session of its own (eco_route.sh)
# is run again with the named pins' surroundings routed again.
file delete -force [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]
if {[catch {detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1 {*}$route_args} message]} {
    error "eco: detailed routing failed: $message"
}
# A route that ends with markers is no result.
proc eco::markers {report} {
    if {![file exists $report]} {
        error "eco: no router report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
set markers [eco::markers [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]]
if {$markers > 0} {
    error "eco: detailed routing left $markers markers"
}
write_db [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb]

# ANTENNAS
# Rerouted long nets can break the antenna rules again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "eco: antenna repair, round $round"
    repair_antennas
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1 {*}$route_args
}
check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antennas.log]
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The database is written before the extraction: OpenRCX rewrites the
# wires that it reads, and a database written after it had lost the
# router's 259,884 patch rectangles (sign-off then read 31,025 minimum-area
# markers on M2). eco_vt.tcl reads the SPEF written here.
# eco_vt.tcl takes this database on, and writes 6_1_fill.odb for the
# flow's final report and GDS.
write_db [file join $::env(RESULTS_DIR) 6_0_eco.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_0_eco.sdc]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) eco_after.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) eco_after.spef]
}
eco::report "after routing"

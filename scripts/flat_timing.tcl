set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set column_netlist $::env(FLAT_COLUMN_NETLIST)
set block_spef [expr {[info exists ::env(FLAT_BLOCK_SPEF)] ? $::env(FLAT_BLOCK_SPEF) : ""}]
set column_spef [expr {[info exists ::env(FLAT_COLUMN_SPEF)] ? $::env(FLAT_COLUMN_SPEF) : ""}]
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set out_dir $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

proc fail {message} {
    puts "FAIL flat_timing: $message"
    exit 1
}

if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not $mode"
}

# Every named file must be there before the long reads start.
set inputs [list $block_netlist $column_netlist]
if {$block_spef ne "" || $column_spef ne "" || !$estimate} {
    lappend inputs $block_spef $column_spef
}
foreach path $inputs {
    if {$path eq "" || ![file readable $path]} {
        fail "cannot read '$path'"
    }
}

switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { fail "FLAT_CORNER must be slow or fast, not $corner" }
}

# LIBRARIES
# The oldest release of each family, as the flow reads them. The SRAMs have a
# typical view only.
set libraries {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach flavor {LVT RVT SLVT} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${tag}_nldm_*.lib*]]
        if {![llength $found]} {
            fail "no $family $flavor library at $tag"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "cannot read $library: $message"
    }
}

# NETLISTS
# The block's netlist serves all three copies through the column's netlist.
foreach netlist [list $block_netlist $column_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        fail "cannot read $netlist: $message"
    }
}
if {[catch {link_design rdo_column} message] || [llength [get_cells -quiet u_plane*]] != 3} {
    fail "rdo_column does not link with three copies"
}

# PARASITICS
# Each copy takes the block's SPEF under its own instance path.
if {$block_spef eq "" && $column_spef eq ""} {
    puts "note: no SPEF, so wires are ideal and every figure below is an estimate"
} else {
    foreach plane {0 1 2} {
        if {[catch {read_spef -path u_plane$plane $block_spef} message]} {
            fail "cannot read $block_spef for u_plane$plane: $message"
        }
    }
    if {[catch {read_spef $column_spef} message]} {
        fail "cannot read $column_spef: $message"
    }
}

# ANNOTATION
# A net that crosses a copy's edge is one net here, with its wire in two
# files. The column's SPEF must come through scripts/flat_spef.py, which
# joins the copy's side to it; otherwise the net keeps only the column's
# side and counts as partially annotated, and the run fails.
if {$block_spef ne "" || $column_spef ne ""} {
    set annotation [with_output_to_variable annotation_text { report_parasitic_annotation }]
    if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial]} {
        fail "cannot read report_parasitic_annotation: $annotation_text"
    }
    puts "note: $unannotated drivers without parasitics, $partial partially annotated"
    if {$partial > 0} {
        fail "$partial drivers are partially annotated: is the column SPEF joined by flat_spef.py?"
    }
}

# CONSTRAINTS
# The column's own SDC, with the clock propagated through both trees. A
# netlist without trees is timed with an ideal clock.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {!$estimate}]
if {[catch {read_sdc [file join [file dirname [info script]] .. constraints rdo_column.sdc]} message]} {
    fail "cannot read the column SDC: $message"
}

# FLAT_CASE names a test case (tests/cases) read after the SDC, for the
# negative runs of make flat-timing-negative.
if {[info exists ::env(FLAT_CASE)]} {
    if {[catch {source $::env(FLAT_CASE)} message]} {
        fail "cannot read $::env(FLAT_CASE): $message"
    }
}

# The block's SRAM views are typical only, so their arcs get 10% each way,
# as in the block's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# WORST PATH
# find_timing_paths gives one path a path group (clk, clk_copies, the rst_n
# bound) in the order of the groups, not of their slack. Every group's path
# is compared here: the first alone judged the column inputs by the rst_n
# bound and left res_ready's setup in the clk group unread.
proc worst_end {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# CHECKS
set failures 0
proc judge {name side args} {
    global failures out_dir mode corner
    set worst [worst_end $side {*}$args]
    if {$worst eq ""} {
        puts "FAIL $name: no path found"
        incr failures
        return
    }
    set slack [get_property $worst slack]
    set file [file join $out_dir [string map {" " _} $name].rpt]
    report_checks -path_delay $side -fields {slew cap input_pins} -digits 1 {*}$args > $file
    if {$slack < 0} {
        puts [format "FAIL %s: slack %.1f ps (%s)" $name $slack $file]
        incr failures
    } else {
        puts [format "PASS %s: slack %.1f ps" $name $slack]
    }
}

foreach side {max min} check {setup hold} {
    judge "$check $mode $corner pass-through u_plane0 to u_plane1" $side \
        -through [get_pins {u_plane1/pt_in_data[*] u_plane1/pt_in_side[*]}]
    judge "$check $mode $corner pass-through u_plane1 to u_plane2" $side \
        -through [get_pins {u_plane2/pt_in_data[*] u_plane2/pt_in_side[*]}]
    judge "$check $mode $corner column inputs" $side -from [all_inputs]
    judge "$check $mode $corner column outputs" $side -to [all_outputs]
}

# INSIDE THE COPIES
# Shown for comparison with the block's own sign-off, which judges it.
foreach side {max min} check {setup hold} {
    set worst [worst_end $side]
    if {$worst ne ""} {
        puts [format "note: worst %s slack anywhere %.1f ps (%s)" $check \
            [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
}

if {$failures} {
    puts "FAIL flat_timing: $failures checks in $mode at $corner"
    exit 1
}
puts "PASS flat_timing: $mode at $corner"
exit 0

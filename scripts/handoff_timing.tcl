set set_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report_file [file join $::env(HANDOFF_SIGNOFF) report.json]
set tolerance_ps 1.0

proc fail {message} {
    puts "FAIL timing: $message"
    exit 1
}

# SIGN-OFF FIGURES
set corner_name [string toupper $corner]
if {[catch {open $report_file} handle]} {
    fail "cannot read $report_file"
}
set report [read $handle]
close $handle
foreach check {setup hold} {
    set figure ${check}_slack_${mode}_${corner_name}_ns
    if {![regexp "\"$figure\": (\[-+0-9.eE\]+)" $report -> value]} {
        fail "$report_file has no $figure"
    }
    set signoff($check) [expr {$value * 1000.0}]
}

# LIBRARIES OF THE SESSION
# The libraries that the sign-off session of this mode and corner read.
# Sign-off drops the when conditions of the kit's sequential arcs, so with
# the kit's own files the shift mode's scan_en of 1 hides the D pin checks,
# among them the bound on rst_n.
set session [file join $::env(HANDOFF_SIGNOFF) timing $mode $corner_name sta.tcl]
if {[catch {open $session} handle]} {
    fail "cannot read $session"
}
set libraries {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set ::so::libs \[list (.*)\]$} $line -> quoted]} {
        set libraries [regexp -all -inline {[^" ]+} $quoted]
    }
}
close $handle
if {![llength $libraries]} {
    fail "$session names no libraries"
}
foreach library $libraries {
    if {![file readable $library]} {
        fail "cannot read $library"
    }
}

# THE SET AS INTEGRATION READS IT
# The SDC is sign-off's write_sdc output, in ns and fF with no units line,
# while the kit's libraries are in ps. Without set_cmd_units the period of
# 0.909 reads as 0.909 ps.
set netlist [file join $set_dir bergamot_rdo.v]
set spef [file join $set_dir bergamot_rdo_$corner.spef]
set sdc [file join $set_dir bergamot_rdo_${mode}_$corner.sdc]
if {[catch {
    suppress_msg 1212
    foreach library $libraries { read_liberty $library }
    read_verilog $netlist
    link_design bergamot_rdo
    read_spef $spef
    set_cmd_units -time ns -capacitance fF
    read_sdc $sdc
    set_cmd_units -time ps
    set slack(setup) [expr {[sta::worst_slack_cmd max] * 1e12}]
    set slack(hold) [expr {[sta::worst_slack_cmd min] * 1e12}]
} message]} {
    fail "$mode $corner_name: $message"
}

# AGAINST SIGN-OFF
set failures 0
foreach check {setup hold} {
    set off [expr {abs($slack($check) - $signoff($check))}]
    set text [format "%s %s %s: %.2f ps from the set, %.2f ps at sign-off" $check $mode $corner_name $slack($check) $signoff($check)]
    if {$off > $tolerance_ps} {
        puts "FAIL timing: $text, off by more than $tolerance_ps ps"
        incr failures
    } else {
        puts "PASS timing: $text"
    }
}
exit [expr {$failures > 0}]

namespace eval rdo {
    variable chain_count 8
}

proc rdo::is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc rdo::driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# True if the net is driven from the net seed through buffers and inverters.
# The depth bound only stops a loop. The routed third pass has 16 repeaters
# between scan_en and some SE pins, behind the buffers of the fanout limit.
proc rdo::fed_from {net seed} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {$net eq $seed} {
            return 1
        }
        set driver [rdo::driver_of $net]
        if {$driver eq "NULL" || ![rdo::is_repeater [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc rdo::scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The first two reset synchronizer stages: the flop that samples rst_n, and
# the flop that samples the first.
proc rdo::reset_stages {flops} {
    set reset_net [[[ord::get_db_block] findBTerm rst_n] getNet]
    set first {}
    foreach inst $flops {
        if {[rdo::fed_from [[$inst findITerm D] getNet] $reset_net]} {
            lappend first $inst
        }
    }
    if {[llength $first] != 1} {
        error "expected one flop sampling rst_n, found [llength $first]"
    }
    set first [lindex $first 0]
    set first_output [[$first findITerm QN] getNet]
    set second {}
    foreach inst $flops {
        if {$inst ne $first && [rdo::fed_from [[$inst findITerm D] getNet] $first_output]} {
            lappend second $inst
        }
    }
    if {[llength $second] != 1} {
        error "expected one flop sampling the first reset stage, found [llength $second]"
    }
    return [list $first [lindex $second 0]]
}

# WIRES OF NEW NETS IN THE ECO STAGE
# The ECO session times the routed nets from their extracted SPEF. A net
# that the session makes (a split, a repair buffer's output) has no wire
# yet, and OpenSTA times it with no wire at all (EST-0027): on the third
# pass, repair before routing read setup 0.0 ps and the extracted route
# -110.2 ps. These procedures give each such net an estimated RC tree and
# read it with the routed nets' SPEF for every corner, so that the next
# repair sees it. The tree runs along the rectilinear minimum spanning tree of the net's
# pins, with the platform's resistance and capacitance per um of a signal
# wire (setRC.tcl), scaled by the ratio of extracted capacitance to spanning
# tree length that a sample of the routed nets reads.
namespace eval eco_wires {
    # set_wire_rc -signal of the platform: kOhm and fF per um
    variable r_per_um 0.0323151
    variable c_per_um 0.173323
    variable scale 1.0
    variable annotated {}
    variable file_index 0
    variable min_sample 100
}

# Pin positions of a net in dbu: {{name direction x y} ...}, the driver
# first. Returns {} for a net without a driver or with fewer than two pins.
proc eco_wires::pins_of {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set entry [list [eco_wires::pin_name $iterm] [expr {[$iterm isOutputSignal] ? "O" : "I"}] $x $y]
        if {[$iterm isOutputSignal]} {
            lappend driver $entry
        } elseif {[$iterm isInputSignal]} {
            lappend loads $entry
        }
    }
    if {[llength $driver] != 1 || ![llength $loads] || [llength [$net getBTerms]]} {
        return {}
    }
    return [concat $driver $loads]
}

# SPEF names: the characters that the SPEF syntax reads as its own are
# escaped, and the divider between a cell and its pin is ':'.
proc eco_wires::escape {name} {
    regsub -all {\\} $name {} plain
    return [regsub -all {([\[\]\$\.#\(\)])} $plain {\\\1}]
}

proc eco_wires::pin_name {iterm} {
    return "[eco_wires::escape [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
}

# Rectilinear minimum spanning tree (Prim): {{i j length_dbu} ...}
proc eco_wires::spanning_tree {points} {
    set count [llength $points]
    set in_tree [lrepeat $count 0]
    set best [lrepeat $count {}]
    set parent [lrepeat $count -1]
    lset in_tree 0 1
    set edges {}
    set last 0
    for {set added 1} {$added < $count} {incr added} {
        lassign [lindex $points $last] x0 y0
        set pick -1
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $in_tree $i]} continue
            lassign [lindex $points $i] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {[lindex $best $i] eq "" || $distance < [lindex $best $i]} {
                lset best $i $distance
                lset parent $i $last
            }
            if {$pick < 0 || [lindex $best $i] < [lindex $best $pick]} {
                set pick $i
            }
        }
        lset in_tree $pick 1
        lappend edges [list [lindex $parent $pick] $pick [lindex $best $pick]]
        set last $pick
    }
    return $edges
}

proc eco_wires::tree_length_um {pins} {
    set points [lmap pin $pins {lrange $pin 2 3}]
    set total 0
    foreach edge [eco_wires::spanning_tree $points] {
        set total [expr {$total + [lindex $edge 2]}]
    }
    return [rdo::um $total]
}

# The scale: median of extracted capacitance over spanning-tree capacitance
# on every SAMPLE-th net of the SPEF that has 2 to 40 pins and a tree of at
# least 2 um.
proc eco_wires::calibrate {block spef sample} {
    variable c_per_um
    variable scale
    set lines [exec awk -v every=$sample {
        /^\*C_UNIT/ { unit = $3 }
        /^\*NAME_MAP/ { map = 1; next }
        map && /^\*[0-9]+ / { name[$1] = $2; next }
        /^\*D_NET/ { map = 0; n++; if (n % every == 0) print unit, ($2 in name ? name[$2] : $2), $3 }
    } $spef]
    set ratios {}
    foreach line [split $lines "\n"] {
        lassign $line unit spef_name cap
        set factor [dict get {PF 1000.0 FF 1.0 NF 1e6} $unit]
        regsub -all {\\} $spef_name {} name
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set pins [eco_wires::pins_of $net]
        if {[llength $pins] < 2 || [llength $pins] > 40} continue
        set length [eco_wires::tree_length_um $pins]
        if {$length < 2.0} continue
        lappend ratios [expr {$cap * $factor / ($c_per_um * $length)}]
    }
    if {[llength $ratios] < $::eco_wires::min_sample} {
        error "eco_wires: only [llength $ratios] routed nets matched for the calibration"
    }
    set ratios [lsort -real $ratios]
    set scale [lindex $ratios [expr {[llength $ratios] / 2}]]
    puts [format "eco_wires: %d routed nets sampled, extracted capacitance %.2f times the spanning tree's (quartiles %.2f, %.2f)" \
        [llength $ratios] $scale [lindex $ratios [expr {[llength $ratios] / 4}]] [lindex $ratios [expr {3 * [llength $ratios] / 4}]]]
    return $scale
}

# Every net in NETS (dbNet objects) gets its RC tree. With several corners
# defined, read_spef replaces every parasitic of the corner that it reads
# (the first ECO run of the fourth pass read a partial SPEF alone, and every
# routed net lost its wire: setup +48.7 ps, hold -32.7 ps). So the trees are
# appended to a copy of the routed design's SPEF (BASE, in pF and ohm), and
# that whole file is read for each corner.
proc eco_wires::annotate {nets dir corners base} {
    variable r_per_um
    variable c_per_um
    variable scale
    variable annotated
    variable file_index
    set body ""
    set count 0
    foreach net $nets {
        set pins [eco_wires::pins_of $net]
        if {[llength $pins] < 2} continue
        set points [lmap pin $pins {lrange $pin 2 3}]
        set caps [lrepeat [llength $pins] 0.0]
        set resistors {}
        foreach edge [eco_wires::spanning_tree $points] {
            lassign $edge i j length
            set um [expr {max([rdo::um $length], 0.01) * $scale}]
            set half [expr {$c_per_um * $um / 2.0}]
            lset caps $i [expr {[lindex $caps $i] + $half}]
            lset caps $j [expr {[lindex $caps $j] + $half}]
            lappend resistors [list $i $j [expr {1000.0 * $r_per_um * $um}]]
        }
        set caps [lmap cap $caps {expr {$cap / 1000.0}}]
        set total [tcl::mathop::+ {*}$caps]
        append body "*D_NET [eco_wires::escape [$net getName]] [format %.6g $total]\n*CONN\n"
        foreach pin $pins {
            append body "*I [lindex $pin 0] [lindex $pin 1]\n"
        }
        append body "*CAP\n"
        set index 0
        foreach pin $pins cap $caps {
            append body "[incr index] [lindex $pin 0] [format %.6g $cap]\n"
        }
        append body "*RES\n"
        set index 0
        foreach resistor $resistors {
            lassign $resistor i j ohms
            append body "[incr index] [lindex $pins $i 0] [lindex $pins $j 0] [format %.6g $ohms]\n"
        }
        append body "*END\n\n"
        dict set annotated [$net getName] 1
        incr count
    }
    if {!$count} {
        return 0
    }
    set handle [open $base]
    set header [read $handle 2000]
    close $handle
    if {![regexp {\*C_UNIT 1 PF} $header] || ![regexp {\*R_UNIT 1 OHM} $header]} {
        error "eco_wires: $base is not in pF and ohm"
    }
    set part [file join $dir "eco_new_nets_[incr file_index].spef"]
    set handle [open $part w]
    puts -nonewline $handle "\n$body"
    close $handle
    set file [file join $dir eco_with_new_nets.spef]
    exec cat $base $part > $file
    foreach corner $corners {
        read_spef -corner $corner $file
    }
    puts "eco_wires: $count new nets given estimated wires ([file tail $file])"
    return $count
}

# Nets that the session made and that have no wire. KNOWN is a dict of the
# net names that the routed database had. Every round estimates them all
# again, since repair may have moved their pins since the last estimate.
proc eco_wires::new_nets {block known} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $known $name]} continue
        if {[$net getWire] ne "NULL"} continue
        lappend nets $net
    }
    return $nets
}

# SCAN FLOP SWAP
# scan_replace crashes on this kit, so every DFFHQNx flop is replaced here by
# the SDFHx of the same drive and flavor, keeping its name, D, CLK and QN.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Every register must be a scan flop, and only SDFH has a scan twin here.
set left {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $left]} {
    error "registers without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "scan_swap: $swapped flops replaced by scan flops"

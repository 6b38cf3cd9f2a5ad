source [file join $::env(BLOCK_FLOW_DIR) floorplan_lib.tcl]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, which have far less.
set_wire_rc -clock -layers {M5 M6}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them far ahead of the registers. Their clock pins leave the net here and
# join the register tree after it is built.
foreach srams [rdo::sram_sets] {
    foreach inst $srams {
        set iterm [$inst findITerm clk]
        odb::dbStringProperty_create $inst rdo_clock_net [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# M7 straps are the block's supply pins. The column joins them from M8.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# The block's drop limit is 0.5%. With M5 and M7 at 5.4 and 10.8 um, the
# east 8 um of the core had no M7 strap, so the 256x32 SRAMs there were fed
# sideways over M6, and the rails between M5 straps dropped most in the
# logic. The pitches below halve both.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.48} -pitch {5.4} -offset {1.2}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The stock via array between M6 and M7 puts cuts 34 nm apart, under the
# 45 nm that the V6 spacing rule needs.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro. With the core grid's
# M5 straps alone, 5.4 um apart, a 256x32 (8.36 um wide) met one or two
# straps of each supply, so its whole current came up through a few single
# V4 and V5 cuts, and the routed block dropped 1.3% at the south-east SRAM.
# The macro grid lays M5 straps at a fifth of that pitch over each SRAM and
# joins them to the M4 bars below and to the core grid's M6 above.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -orient {R0 MX} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.300}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}

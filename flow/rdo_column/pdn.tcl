# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CHIP GRID
# M8 and M9 run over the whole column and are the chip grid. M9 takes the
# bump feed points. The strips below get rails, M5 and M6 straps, and M7 to
# reach M8; the copies keep the lower layers to themselves.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.16} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.48} -pitch {4.32} -offset {1.2}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {0.8}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {2.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The stock via arrays above M6 break the cut spacing rules of V6 and V8.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# COPIES
# Each copy's supply pins are its M7 straps, joined to the M8 straps above.
define_pdn_grid -name {copies} -voltage_domains {CORE} -macro -cells {bergamot_rdo} -orient {R0}
add_pdn_connect -grid {copies} -layers {M7 M8}

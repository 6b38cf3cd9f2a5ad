# LAYER ADJUSTMENTS
# The first detailed route left most of its markers on M2 and M3 (end of
# line, keep-out and shorts at pin access), where global routing had put 48%
# and 40% of the demand, while M5 to M7 stayed below 14%. With 0.55 on M2,
# 0.40 on M3 and 0.15 above, the tree of ffcd367 still routed 58% and 48% of
# the offered M2 and M3 and left M6 and M7 at 8% and 3%, so M2 and M3 are
# offered less again and M5 to M7 more. The placer never sees these, as
# they are set at this stage only.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# REPAIR AT GLOBAL ROUTE
# The clock tree stage repairs the worst path alone (TNS_END_PERCENT = 0 in
# the configuration), on placement parasitics. The repair that follows
# global routing works on every failing endpoint.
set ::env(TNS_END_PERCENT) 100

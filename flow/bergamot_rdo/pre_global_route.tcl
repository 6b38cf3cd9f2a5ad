# LAYER ADJUSTMENTS
# The first detailed route left most of its markers on M2 and M3 (end of
# line, keep-out and shorts at pin access), where global routing had put 48%
# and 40% of the demand, while M5 to M7 stayed below 14%. Less capacity is
# offered on M2 and M3 so that longer nets go up. The placer never sees
# these, as they are set at this stage only.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# The platform takes 25% off every layer for global routing. On the new base of the 860 ps grade
# the first global route left 115 overflows on M6 over the north lanes, with M6 at 7.8% and M7 at
# 4.5% of their capacity. The top's long buses run there over the lanes, so M6 and M7 keep more.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

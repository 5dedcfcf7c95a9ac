# The first global route used 39% of M2 and 50% of M3 but only 10% of M4 and 12% of M5, and the
# detailed router's first pass left 4,700 markers, almost all on M2 and M3. Offering less of M2
# and M3 sends more of the longer connections up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M5 0.20

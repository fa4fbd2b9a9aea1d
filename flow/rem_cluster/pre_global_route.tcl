# rem_cluster global route layers

# Reserve more of M2 and M3 for pin access, so that longer nets climb to M4 and M5.
# The stock 0.25 on every layer left M2 and M3 at 48% and M4 to M6 under 17%.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15

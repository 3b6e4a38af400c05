# LAYER CAPACITY
# Over the macro columns M6 is the only free east-west layer, and the buses across the walls crowd
# it. In the channels M2 and M4 carry the crossbar and the macro pins, east-west again. The global
# router gets every track above M2, and keeps back 5% of M2 for pin access, against the platform's
# quarter everywhere.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3-M7 0.0

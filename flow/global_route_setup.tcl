# LAYER CAPACITY
# Over the macro columns M6 is the only free east-west layer, and the buses across the walls crowd
# it. In the channels M2 and M4 carry the crossbar and the macro pins, east-west again. The global
# router gets every track above M2, and keeps back 5% of M2 for pin access, against the platform's
# quarter everywhere.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3-M7 0.0

# CLOCK TREE ON ROUTED LENGTHS
# Some tree nets come out far longer once routed than the tree builder estimated (in grt-11
# clknet_7_1_0_clk_core reached a slew of 320 ps), and the register arrivals spread by about 120 ps.
# A first global route lets the tree be evened out on routed lengths before the stage's own route
# and repair.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_clock_tree -rounds 2

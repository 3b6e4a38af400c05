# Hook ahead of the global route stage (PRE_GLOBAL_ROUTE_TCL): layer capacity, then the clock tree
# evened out on routed lengths.
source $::env(FLOW_DIR)/global_route_setup.tcl

# CLOCK TREE ON ROUTED LENGTHS
# Some tree nets come out far longer once routed than the tree builder estimated (in grt-11
# clknet_7_1_0_clk_core reached a slew of 320 ps), and the register arrivals spread by about 120 ps.
# A first global route lets the layout tool's repair_clock_tree even the tree out on routed lengths
# before the stage's own route and repair.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_clock_tree -rounds 2

# Timing repair on the extracted routed layout, as a hook after detailed routing. The global route's
# estimates of the clock wires are far from the extracted ones, so setup and hold are repaired here
# once more, at both corners, and the router's violation report is written again afterwards.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin 5 -all_gains \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt

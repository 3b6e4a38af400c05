# Timing repair on the extracted routed layout, as a hook after detailed routing. The global route's
# estimates of the clock wires are far from the extracted ones, so setup and hold are repaired here
# once more, at both corners, and the router's violation report is written again afterwards.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The functional constraints hold scan_en at 0, and a net under a constant gets no slew, so the scan
# enable tree would go unrepaired; sign-off checks its slew in both modes. scan_en has no input
# delay, so freeing it here adds no timed path of its own, and the scan chains' hold is repaired too.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -hold_margin 5 -all_gains \
  -design_args [list -slew_margin 15] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt

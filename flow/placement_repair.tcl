# REPAIR AFTER PLACEMENT
# Hook after the placement's buffering. The constraints hold scan_en at 0, so the enable tree is
# buffered for slew here with scan_en free, with a margin for the wires that routing adds; sign-off
# checks its slew in both modes. Setup is then repaired on the placed netlist with ideal clocks;
# hold waits for the tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -verbose

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# CONSTRAINTS
# The port delays count from the extracted clock tree, as in the routed stage report.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# CLOCK TREE
# The repair would otherwise shift a clock buffer now and then to make room for its own cells,
# and the tree of the start is frozen. Its cells are locked and kept as they are.
set block [ord::get_db_block]
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
  set_dont_touch [sta::db_inst_to_sta $inst]
}
utl::info FLW 960 "[llength $clock_cells] clock cells locked"

# REPAIR
# As the routed stage's hook, without taking the port hold chains off: the ECO keeps every start
# cell that still serves, and those chains were sized on this layout's own tree.
repair_routed_timing -hold_margin 5 -all_gains \
  -design_args [list -slew_margin 15] \
  -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
foreach inst $clock_cells {
  unset_dont_touch [sta::db_inst_to_sta $inst]
  $inst setPlacementStatus PLACED
}
drt::check_drc -output_file $::env(DRC_REPORT)
write_db $::env(ODB_OUT)

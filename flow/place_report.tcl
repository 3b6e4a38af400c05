foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA AND CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
report_design_area
puts [format "place: cells %d area %.0f um2 slvt %.1f%% wns %.1f ps tns %.1f ps hold %.1f ps" \
  $cells $area [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]

write_def $::env(DEF)

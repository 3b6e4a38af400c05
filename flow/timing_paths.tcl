foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# One line per failing endpoint, for the triage by unit.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary

set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $::env(OUT_DIR)/${mode}_${corner}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# PARASITICS
# The corner's SPEF of the views is read before the constraints, so that the port delays count
# from the extracted mean arrival, and again after the loads that the constraints set.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance} \
  -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew capacitance} \
  -digits 1 > ${prefix}_hold.rpt
report_tns -digits 1 >> ${prefix}_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> ${prefix}_setup.rpt

puts [format "timing: %s %s setup %.1f ps tns %.1f ps hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING AS THE REPORT READS IT
# Extracted wires, the constraints read after extraction so that the port delays count from the
# extracted mean arrival, and the parasitics read once for each corner.
proc time_routed {} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(ODB).spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(ODB).spef
  read_spef -corner fast $::env(ODB).spef
  file delete $::env(ODB).spef
}
time_routed

# HOLD ENDS
# The repair after routing times the port paths from the register that stood at the mean when the
# tree was built, so a few port inputs come out short at the fast corner in the final reading. Each
# end under the margin gets the smallest delay cell before its D pin that covers the miss at the
# fast corner, where the slow corner's setup slack pays for it with room left. The delays are those
# of each cell driving one D pin (fast corner, slow corner). SRAM inputs get a wider margin: their
# timing views are typical only, and the sign-off read a carry SRAM's write data of route-19 5.8 ps
# shorter than this reading (-0.7 ps against +5.1 ps or more here).
set margin 5.0
set macro_margin 12.0
set delay_cells {
  {BUFx2_ASAP7_75t_R 11.0 31.0}
  {HB1xp67_ASAP7_75t_R 13.0 40.0}
  {HB2xp67_ASAP7_75t_R 20.0 55.0}
}
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -slack_max $macro_margin] {
  set pin [get_property $path endpoint]
  set end_margin $margin
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "BLOCK"} {
    set end_margin $macro_margin
  }
  if {[get_property $path slack] < $end_margin} {
    lappend ends [list [get_full_name $pin] [get_property $path slack] $end_margin]
  }
}
set mended {}
foreach entry $ends {
  lassign $entry pin_name hold_slack end_margin
  set setup_slack [get_property [get_pins $pin_name] slack_max]
  set chosen ""
  foreach cell $delay_cells {
    lassign $cell master fast_delay slow_delay
    if {$hold_slack + $fast_delay >= $end_margin && $setup_slack - $slow_delay >= 5.0} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 980 [format "%s: hold %.1f ps with setup %.1f ps, no delay cell fits" $pin_name $hold_slack $setup_slack]
    continue
  }
  lappend mended [list $pin_name $chosen]
}
utl::info FLW 981 "[llength $ends] ends under $margin ps of hold at the fast corner ($macro_margin ps at SRAM inputs), [llength $mended] to mend"

if {[llength $mended] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # DELAY CELLS
  set touched {}
  set added {}
  foreach entry $mended {
    lassign $entry pin_name master
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend added [insert_buffer -buffer_cell $master -load_pins [list $pin] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name hold_eco -net_name hold_eco]
    lappend touched [$iterm getNet]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement -prefix FILLER_ECO_ $fillers

  # REROUTE
  set_routing_layers -signal M2-M7
  global_route -start_incremental
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -output_drc $::env(DRC_REPORT)
  utl::info FLW 982 "[llength $added] delay cells added before hold ends"
}

write_db $::env(ODB_OUT)

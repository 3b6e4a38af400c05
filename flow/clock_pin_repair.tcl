foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(ODB_OUT).spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# SLOW CLOCK PINS
# The kit allows 60 ps of clock slew at a register's or an SRAM's clock pin at the typical corner.
# A pin that reads over the target here hangs at the far end of a long tree wire: the enable flop
# of a root gate sits beside the logic that feeds it, on the gate's own tree net. Each such pin gets
# a buffer of its own at the pin, from the same net, and the rest of the tree stays as it is. The
# target leaves room for the sign-off's extraction, which read a few picoseconds more.
set target [expr {[info exists ::env(TARGET_PS)] ? $::env(TARGET_PS) : 55.0}]
set slow_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set pin_name clk
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max]
  if {$slew > $target} {
    lappend slow_pins [list [$inst getName]/$pin_name $slew]
  }
}
utl::info FLW 990 "[llength $slow_pins] register and SRAM clock pins over $target ps at the typical corner"

if {[llength $slow_pins] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # PIN BUFFERS
  # The incremental route starts ahead of the edits, so that the router takes up the new nets.
  set_routing_layers -signal M2-M7
  global_route -start_incremental
  set touched {}
  foreach entry $slow_pins {
    lassign $entry pin_name slew
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name clock_pin -net_name clock_pin]
    set new_net [$iterm getNet]
    $new_net setSigType CLOCK
    lappend touched $old_net $new_net
    utl::info FLW 991 [format "%s: %.1f ps, buffer %s on %s" $pin_name $slew $buffer [$old_net getName]]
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
  filler_placement -prefix FILLER_CLOCK_ $fillers

  # REROUTE
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -output_drc $::env(DRC_REPORT)
}

write_db $::env(ODB_OUT)

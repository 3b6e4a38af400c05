# Slew at the clock pins of the clock gates at the typical corner on a routed database, after
# extraction, with the functional constraints, and the ungated net that feeds each gate: its
# driver and the number of other loads. Generator of runs/clock_gate_slew.rst; it is a reading
# for the record, and no stage of the flow runs it.
# Run from the project's root with the layout tool:
#   ODB=build/flow/results/asap7/sorapiss_ilf/base/5_route.odb SDC=flow/sdc/func.sdc \
#   TYPICAL_LIBS="the TT cell and macro Liberty files, as make clock-pin-slew gives them" \
#   FLOW_HOME=... <layout tool> -exit -no_init -threads 4 runs/clock_gate_slew.tcl
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 60.0}]
set top_pins [expr {[info exists ::env(TOP_PINS)] ? $::env(TOP_PINS) : 10}]
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file join [file dirname $::env(ODB)] clock_pin_slew.[pid].spef]
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name]} { continue }
  set pin [get_pins [$inst getName]/CLK]
  set slew [get_property $pin slew_max]
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set drv ""
  set loads 0
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set drv "[[$it getInst] getName] ([[[$it getInst] getMaster] getName])"
    } else {
      incr loads
    }
    lassign [[$it getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lappend rows [list $slew [$inst getName] $name [$net getName] $loads $span $drv]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach r $rows { if {[lindex $r 0] > 60} { incr over } }
puts "gate_slew: [llength $rows] clock gates at TT, $over over 60 ps"
foreach r $rows { puts [format "gate_slew: %.1f ps %s (%s) net %s, %d loads over %.0f um (half perimeter of the cells), driver %s" {*}$r] }

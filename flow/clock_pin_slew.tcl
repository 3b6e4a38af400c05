# Clock-pin slew at the typical corner on a routed database, after extraction, with the functional
# constraints. The kit allows 60 ps at the clock pins of registers and SRAMs; the clock gates' own
# clock pins are listed beside them but are not held to that limit.
# Inputs: ODB, SDC, TYPICAL_LIBS (cells and macros), LIMIT_PS (default 60), TOP_PINS (default 10).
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

# Scan enable held at 0 by the functional constraints does not touch the clock pins; the clock
# pins are the same in both modes.
set rows {}
set gate_rows {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set pin_name clk
  } elseif {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {$pin eq ""} {
    error "clock pin $pin_name of [$inst getName] not found"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    error "no slew on [$inst getName]/$pin_name"
  }
  if {[string match ICG* $name]} {
    lappend gate_rows [list $slew [$inst getName]/$pin_name $name]
  } else {
    lappend rows [list $slew [$inst getName]/$pin_name $name]
  }
}
if {[llength $rows] == 0} {
  error "no clock pins found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
foreach row [lrange $rows 0 [expr {$top_pins - 1}]] {
  puts [format "clock_pin_slew: %.1f ps %s (%s)" {*}$row]
}
set gate_rows [lsort -real -decreasing -index 0 $gate_rows]
foreach row [lrange $gate_rows 0 4] {
  puts [format "clock_gate_slew: %.1f ps %s (%s)" {*}$row]
}
puts [format "clock_pin_slew: %d register and SRAM clock pins at TT, %d over %.0f ps, worst %.1f ps on %s" \
  [llength $rows] $over $limit [lindex $rows 0 0] [lindex $rows 0 1]]

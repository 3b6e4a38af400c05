set stage $::env(STAGE)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# Before routing the clock wires are taken as M5, like the tree builder took them. The routed layout
# is extracted before its constraints are read, so that the port delays count from the extracted
# mean arrival and not from the register that the flow's written constraints name for it. The
# parasitics are read again after the loads that the constraints set, once for each corner, since
# a single read leaves the fast corner's hold a few picoseconds off the sign-off's.
if {$stage eq "route"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(DEF).spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(DEF).spef
  read_spef -corner fast $::env(DEF).spef
  file delete $::env(DEF).spef
} else {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  if {$stage eq "grt"} {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# TIMING AT BOTH CORNERS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, which leaves its tree without slews. Sign-off checks
# them in both modes, so they are counted here with scan_en free.
unset_case_analysis [get_ports scan_en]
set over 0
set worst_slew 0.0
foreach pin [get_pins -quiet */SE] {
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 320.0} {
    incr over
  }
}
puts [format "scan_en: %d SE pins over 320 ps at the slow corner, worst %.1f ps" $over $worst_slew]
set_case_analysis 0 [get_ports scan_en]

# CLOCK ARRIVALS
# Register clock pins of clk_core at the slow corner, the SRAM clock pins and the clock gates.
set block [ord::get_db_block]
set sum 0.0
set count 0
set earliest 1e9
set latest -1e9
set macro_arrivals {}
set gate_arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set time [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $time}]
  incr count
  set earliest [expr {min($earliest, $time)}]
  set latest [expr {max($latest, $time)}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_arrivals [list [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  } elseif {[string match ICG* $master]} {
    set out_net [[$inst findITerm GCLK] getNet]
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] > 1000} {
      lappend gate_arrivals [list [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
    }
  }
}
set mean [expr {$count > 0 ? $sum / $count : 0.0}]
set reg_times {}
foreach pin [all_registers -clock clk_reg -edge_triggered -clock_pins] {
  lappend reg_times [get_property $pin arrival_max_rise]
}
set reg_mean [expr {[llength $reg_times] > 0 ? [tcl::mathop::+ {*}$reg_times] / [llength $reg_times] : 0.0}]
puts [format "clock: %d register pins, mean %.1f ps, earliest %.1f, latest %.1f" $count $mean $earliest $latest]
foreach entry $gate_arrivals {
  puts [format "clock: root gate %s at %.1f ps" {*}$entry]
}
set leads [lmap entry $macro_arrivals {expr {$mean - [lindex $entry 1]}}]
if {[llength $leads] > 0} {
  puts [format "clock: %d SRAM clock pins lead the mean by %.1f to %.1f ps" [llength $leads] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# SRAM leads by group
set groups {luma u_band_store.g_luma* chroma u_band_store.g_chroma* carry u_band_store.g_carry* \
  parameters u_band_store.u_*_store* sao_output u_back.u_banks* coefficients u_back.u_coef_store*}
foreach {group pattern} $groups {
  set group_leads {}
  foreach entry $macro_arrivals {
    if {[string match $pattern [lindex $entry 0]]} {
      lappend group_leads [expr {$mean - [lindex $entry 1]}]
    }
  }
  if {[llength $group_leads] > 0} {
    puts [format "clock: SRAM group %s, %d pins, lead %.1f to %.1f ps" $group [llength $group_leads] \
      [tcl::mathfunc::min {*}$group_leads] [tcl::mathfunc::max {*}$group_leads]]
  }
}
foreach entry $macro_arrivals {
  puts [format "sram: %s lead %.1f ps" [lindex $entry 0] [expr {$mean - [lindex $entry 1]}]]
}

# PORT REGISTERS
# The registers behind the data ports must sit within 5% of the period, or 30 ps, of the mean.
set worst 0.0
set worst_pin ""
foreach port [get_ports -quiet {ing* axi_* reg_*}] {
  set port_mean [expr {[string match reg_* [get_full_name $port]] ? $reg_mean : $mean}]
  set pins {}
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend pins "[get_full_name [get_cells -of_objects $pin]]/CLK"
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin direction] ne "input" || [get_full_name $pin] ne [get_full_name $port]} {
        lappend pins "[get_full_name [get_cells -of_objects $pin]]/CLK"
      }
    }
  }
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin arrival_max_rise] == 0.0} {
      continue
    }
    set off [expr {abs([get_property $pin arrival_max_rise] - $port_mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin $name
    }
  }
}
puts [format "clock: port registers within %.1f ps of the mean (%s)" $worst $worst_pin]

# AREA AND CELLS
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
report_design_area
puts [format "%s: cells %d area %.0f um2 wns %.1f ps tns %.1f ps hold %.1f ps skew %.1f ps" \
  $stage $cells $area [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [expr {$latest - $earliest}]]

write_def $::env(DEF)

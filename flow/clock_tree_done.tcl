set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# CONSTRAINTS AFTER THE TREE
# Port delays count from the registers' mean arrival, which only the built tree gives.
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/clock_taps.tcl

set tree_nets [ungated_tree_nets [[$block findBTerm clk_core] getNet]]
set taps [tree_taps $block]
estimate_parasitics -placement
set mean [register_mean]
utl::info FLW 950 [format "clk_core: %d tree nets, register mean %.1f ps at the slow corner" [llength $taps] $mean]

# TAP SRAM CLOCK GATES
# Each wrapper gate joins the tree net within reach whose driver arrives closest to the register
# mean less the lead and the gate's own delay. The lead gives the macros' 50 ps input hold without
# delay cells and the read paths as much again. The coefficient copies lead by 80 ps, because their
# read must reach the coefficient registers of every lane within the cycle.
proc sram_lead {gate_name} {
  return [expr {[string match u_back.u_coef_store* $gate_name] ? 80.0 : 50.0}]
}
set gate_delay 20.0
set reach 80.0
foreach entry $::sram_gates {
  lassign $entry gate_name old_net
  set gate [$block findInst $gate_name]
  set box [$gate getBBox]
  set net [pick_tap $taps [$box xCenter] [$box yCenter] [expr {$mean - [sram_lead $gate_name] - $gate_delay}] $reach $dbu]
  [$gate findITerm CLK] connect $net
}
estimate_parasitics -placement

# A second pass takes each gate's own delay, measured on its first tap.
set leads {}
foreach entry $::sram_gates {
  lassign $entry gate_name old_net
  set gate [$block findInst $gate_name]
  set gate_pin [$gate findITerm CLK]
  set macro_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set own_delay [expr {[late_arrival $macro_pin] - [late_arrival $gate_name/CLK]}]
  set box [$gate getBBox]
  set net [pick_tap $taps [$box xCenter] [$box yCenter] [expr {$mean - [sram_lead $gate_name] - $own_delay}] $reach $dbu]
  if {$net ne [$gate_pin getNet]} {
    $gate_pin disconnect
    $gate_pin connect $net
  }
  lappend leads [list $gate_name $macro_pin]
}
estimate_parasitics -placement
foreach entry $leads {
  lassign $entry gate_name macro_pin
  utl::info FLW 951 [format "%s: macro clock %.1f ps, %.1f ps ahead of the register mean" \
    $macro_pin [late_arrival $macro_pin] [expr {$mean - [late_arrival $macro_pin]}]]
}

# ROOT GATE ENABLES
# The enable flop of each root gate moves onto the gate's own tree net, so the enable is launched as
# early as the gate is clocked. Only a flop on the ungated clock moves.
foreach entry $::root_gates {
  lassign $entry gate_name flop_name
  if {$flop_name eq ""} {
    continue
  }
  set gate_net [[[$block findInst $gate_name] findITerm CLK] getNet]
  set flop_pin [[$block findInst $flop_name] findITerm CLK]
  if {[lsearch -exact $tree_nets [$flop_pin getNet]] < 0} {
    utl::warn FLW 952 "enable flop $flop_name of $gate_name is behind another gate and stays"
    continue
  }
  $flop_pin disconnect
  $flop_pin connect $gate_net
  utl::info FLW 953 "root gate $gate_name and its enable flop on [$gate_net getName]"
}

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# CONSTRAINTS AFTER THE TREE
# Port delays count from the registers' mean arrival, which only the built tree gives.
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# TREE NETS
# Every net reached from the clock port through buffers and pairs of inverters carries the ungated
# clock in its own polarity.
proc ungated_tree_nets {root_net} {
  set found [list $root_net]
  set queue [list [list $root_net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next $inverted
      } elseif {[regexp {^INV} $master]} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          if {!$next} {
            lappend found [$out getNet]
          }
          lappend queue [list [$out getNet] $next]
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set clock_net [[$block findBTerm clk_core] getNet]
set tree_nets [ungated_tree_nets $clock_net]
set taps {}
foreach net $tree_nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set location [$driver getAvgXY]
  lappend taps [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" \
    [lindex $location 1] [lindex $location 2]]
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core slow]
utl::info FLW 950 [format "clk_core: %d tree nets, register mean %.1f ps at the slow corner" [llength $taps] $mean]

# TAP SRAM CLOCK GATES
# Each wrapper gate joins the tree net within reach whose driver arrives closest to the register
# mean less the lead and the gate's own delay. The lead gives the macros' 50 ps input hold without
# delay cells and the read paths as much again.
set sram_lead 50.0
set gate_delay 20.0
set reach 80.0
proc pick_tap {taps x y target reach dbu} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net driver tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs([late_arrival $driver] - $target) + max(0.0, $distance - $reach)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

foreach entry $::sram_gates {
  lassign $entry gate_name old_net
  set gate [$block findInst $gate_name]
  set box [$gate getBBox]
  set net [pick_tap $taps [$box xCenter] [$box yCenter] [expr {$mean - $sram_lead - $gate_delay}] $reach $dbu]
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
  set net [pick_tap $taps [$box xCenter] [$box yCenter] [expr {$mean - $sram_lead - $own_delay}] $reach $dbu]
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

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

# Mean late arrival of the clk_core register clock pins, the reference of the port budgets
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

# Tree net taps: net, driver pin and driver location
proc tree_taps {block} {
  set taps {}
  foreach net [ungated_tree_nets [[$block findBTerm clk_core] getNet]] {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set location [$driver getAvgXY]
    lappend taps [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" \
      [lindex $location 1] [lindex $location 2]]
  }
  return $taps
}

# The tap whose driver arrives closest to the target, with a cost for each micron beyond reach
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

# SRAM wrapper gates: each clock gate that drives a macro's clock pin, with that pin's name
proc sram_gate_pins {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend found [list [[$driver getInst] getName] "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $found
}

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $plan_core core_x0 core_y0 core_x1 core_y1
set row_height 0.27

# PORT REGISTERS
# The flops that a port's net reaches directly or through buffers and inverters. Inputs give the
# flops they load, outputs the flop that drives them.
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_flops {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          set pin_out [expr {[is_repeater $inst]}]
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          set pin_out [expr {[is_repeater $inst]}]
        } else {
          continue
        }
        if {[is_flop $inst]} {
          lappend found $inst
        } elseif {$pin_out} {
          foreach other [$inst getITerms] {
            set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$wanted && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# FENCES
# Each link's port registers and credit flop stand in a strip along the link's own pin segment, and
# the AXI slices' port registers along the east edge. The links have 370 ps of their 740 ps outside
# the block, so a register away from its pin loses the rest to the wire and to the hold buffers
# that its early capture needs at the fast corner. The strips are sized for 40% of their rows.
set utilization 0.40
set min_depth 2.7
foreach region $plan_pins {
  lassign $region edge begin end patterns
  if {$edge ni {top bottom right}} {
    continue
  }
  set members {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        foreach flop [port_flops $bterm] {
          if {[lsearch -exact $members $flop] < 0} {
            lappend members $flop
          }
        }
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 960 "no port register found for $patterns"
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set length [expr {$end - $begin}]
  set depth [expr {max($min_depth, $area / ($utilization * $length))}]
  if {$edge eq "right"} {
    set box [list [expr {$core_x1 - $depth}] [expr {max($core_y0, $begin)}] $core_x1 [expr {min($core_y1, $end)}]]
  } else {
    set depth [expr {ceil($depth / $row_height) * $row_height}]
    set x0 [expr {max($core_x0, $begin)}]
    set x1 [expr {min($core_x1, $end)}]
    if {$edge eq "top"} {
      set box [list $x0 [expr {$core_y1 - $depth}] $x1 $core_y1]
    } else {
      set box [list $x0 $core_y0 $x1 [expr {$core_y0 + $depth}]]
    }
  }
  set name "ports_[string map {* {} _ {}} [lindex $patterns 0]]"
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $db_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $db_region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 961 [format "%s: %d port registers in %.2f %.2f %.2f %.2f" $name [llength $members] $x0 $y0 $x1 $y1]
}

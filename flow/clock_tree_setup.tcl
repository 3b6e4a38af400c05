set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 and M5, while the platform estimates clock wires at 51 ohm/um, far above
# M5, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# The tree builder would put the macros on a tree of their own, balanced apart from the registers.
# The wrappers' gates come off the clock here and are tapped onto the register tree once it stands.
set ::sram_gates {}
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
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} {
          continue
        }
        lappend ::sram_gates [list [$gate getName] [[$clock_pin getNet] getName]]
        $clock_pin disconnect

        # The macro's clock pin is a heavy load at the end of a long wire from the wrapper, so the
        # gate is sized up and stands beside the pin, just outside the halo.
        regsub {^ICGx[0-9p]+(DC)?_} [[$gate getMaster] getName] {ICGx4_} strong
        set strong_master [[ord::get_db] findMaster $strong]
        if {$strong_master ne "NULL"} {
          $gate swapMaster $strong_master
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set macro_box [$inst getBBox]
        set gap [expr {int(2.5 * [$block getDbUnitsPerMicron])}]
        set width [[$gate getMaster] getWidth]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
          set gate_x [expr {[$macro_box xMin] - $gap - $width}]
        } else {
          set gate_x [expr {[$macro_box xMax] + $gap}]
        }
        $gate setLocation $gate_x $pin_y
        $gate setPlacementStatus PLACED
      }
    }
  }
}
utl::info FLW 940 "[llength $::sram_gates] SRAM clock gates taken off the tree"

# ROOT CLOCK GATES
# A gate that clocks more than a thousand registers is a root gate. Its enable flop is moved beside
# it, so that the flop can share the gate's early branch once the tree stands.
set ::root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set out_net [[$inst findITerm GCLK] getNet]
  if {$out_net eq "NULL" || [llength [$out_net getITerms]] <= 1000} {
    continue
  }
  # The flop has only an inverted output, so the enable may reach the gate through inverters or
  # buffers; these move beside the gate with the flop.
  set enable_flop ""
  set between {}
  set net [[$inst findITerm ENA] getNet]
  for {set depth 0} {$depth < 4 && $enable_flop eq "" && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      set enable_flop $driver
    } elseif {[regexp {^(INV|BUF|HB)} $master]} {
      lappend between $driver
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  lappend ::root_gates [list [$inst getName] [expr {$enable_flop eq "" ? "" : [$enable_flop getName]}]]
  if {$enable_flop eq ""} {
    utl::warn FLW 941 "root gate [$inst getName] has no flop at its enable"
    continue
  }
  set box [$inst getBBox]
  $enable_flop setLocation [$box xMax] [$box yMin]
  $enable_flop setPlacementStatus PLACED
  foreach cell $between {
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 942 "root gate [$inst getName], [llength [$out_net getITerms]] pins, enable flop [$enable_flop getName] beside it"
}
detailed_placement

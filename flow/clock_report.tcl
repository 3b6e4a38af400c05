set corner $::env(CORNER)
set root_min [expr {[info exists ::env(ROOT_MIN)] ? $::env(ROOT_MIN) : 1000}]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# As in the routed stage report. The timer sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(OUT_DIR)/clock_$corner.spef
write_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# GATES ABOVE EACH CLOCK NET
# Buffers and inverters are passed through. Each net gets the clock gates between it and the port,
# the outermost last, and a net driven by any other cell ends the walk.
set block [ord::get_db_block]

proc gates_above {net} {
  global gates_of
  set key [$net getName]
  if {[info exists gates_of($key)]} {
    return $gates_of($key)
  }
  set gates_of($key) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input_pin A
    } elseif {[string match ICG* $master]} {
      set input_pin CLK
      set found [list [$inst getName]]
    } else {
      set found [list "driven by [$inst getName]"]
      break
    }
    set input_net [[$inst findITerm $input_pin] getNet]
    if {$input_net ne "NULL"} {
      set found [concat $found [gates_above $input_net]]
    }
  }
  set gates_of($key) $found
  return $found
}

# ENABLE FLOPS
# The tree builder clocks each gate's enable flop beside the gate, high on the tree, so the flops
# that drive an enable through buffers and inverters alone are listed apart from the ungated tree.
set enable_flops {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  while {$net ne "NULL"} {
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
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      if {[regexp {^(DFF|SDF)} $master]} {
        dict set enable_flops [$driver getName] 1
      }
      break
    }
  }
}

# REGISTER CLOCK PINS BY BRANCH
# A register belongs to the branch of the outermost gate above it, or to the ungated tree.
# Gates with fewer than ROOT_MIN registers behind them are counted together.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set core_pins [register_pins clk_core]
foreach pin $core_pins {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm CLK] getNet]
  set gates [gates_above $net]
  if {[llength $gates] > 0} {
    set root [lindex $gates end]
  } elseif {[dict exists $enable_flops [$inst getName]]} {
    set root "gate enable flops"
  } else {
    set root "ungated"
  }
  lappend branch_pins($root) $pin
}

set groups {}
set small_gates {}
set small_pins {}
foreach root [lsort [array names branch_pins]] {
  if {![string match u_* $root] || [llength $branch_pins($root)] >= $root_min} {
    lappend groups $root $branch_pins($root)
  } else {
    lappend small_gates $root
    lappend small_pins {*}$branch_pins($root)
  }
}
if {[llength $small_gates] > 0} {
  lappend groups "[llength $small_gates] smaller gates" $small_pins
}

proc spread {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max}]
  set ordered [lsort -real -index 0 [lmap time $times pin $pins {list $time $pin}]]
  set worst_slew [lindex [lsort -real -decreasing -index 0 [lmap slew $slews pin $pins {list $slew $pin}]] 0]
  list [llength $pins] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [lindex $worst_slew 0] [get_full_name [lindex $ordered 0 1]] [get_full_name [lindex $ordered end 1]] \
    [get_full_name [lindex $worst_slew 1]]
}

# INSERTION DELAY AND SKEW
# Late arrivals at the rising edge, with the late derate of the constraints.
set all [spread $core_pins]
set register_mean [lindex $all 2]
puts [format "clock_report: %s clk_core all registers: %d pins, arrival %.1f / %.1f / %.1f ps, skew %.1f ps, worst slew %.1f ps" \
  $corner {*}[lrange $all 0 3] [expr {[lindex $all 3] - [lindex $all 1]}] [lindex $all 4]]
foreach {root pins} $groups {
  set figures [spread $pins]
  lassign $figures count earliest mean latest slew first_pin last_pin slew_pin
  if {[string match u_* $root]} {
    set gate_time [get_property [get_pins $root/CLK] arrival_max_rise]
    set gate_note [format ", gate CLK at %.1f ps, mean %.1f ps behind it" $gate_time [expr {$mean - $gate_time}]]
    set label "branch $root"
  } else {
    set gate_note ""
    set label $root
  }
  puts [format "clock_report: %s clk_core %s: %d pins, arrival %.1f / %.1f / %.1f ps, skew %.1f ps, worst slew %.1f ps%s" \
    $corner $label $count $earliest $mean $latest [expr {$latest - $earliest}] $slew $gate_note]
  puts [format "clock_report: %s   earliest %s, latest %s, worst slew %s" $corner $first_pin $last_pin $slew_pin]
}

set others [concat {*}[lmap root [array names branch_pins] {
  expr {$root eq "gate enable flops" ? [list] : $branch_pins($root)}
}]]
set figures [spread $others]
puts [format "clock_report: %s clk_core all registers but the gate enable flops: %d pins, arrival %.1f / %.1f / %.1f ps, skew %.1f ps" \
  $corner {*}[lrange $figures 0 3] [expr {[lindex $figures 3] - [lindex $figures 1]}]]

# Widest skew inside one smaller gate's branch
set widest {0.0 ""}
foreach root $small_gates {
  set times [lmap pin $branch_pins($root) {get_property $pin arrival_max_rise}]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$skew > [lindex $widest 0]} {
    set widest [list $skew $root [llength $times]]
  }
}
if {[llength $small_gates] > 0} {
  puts [format "clock_report: %s   widest skew inside one smaller gate's branch %.1f ps, %s (%d pins)" $corner {*}$widest]
}

set reg_pins [register_pins clk_reg]
if {[llength $reg_pins] > 0} {
  set figures [spread $reg_pins]
  puts [format "clock_report: %s clk_reg all registers: %d pins, arrival %.1f / %.1f / %.1f ps, skew %.1f ps, worst slew %.1f ps" \
    $corner {*}[lrange $figures 0 3] [expr {[lindex $figures 3] - [lindex $figures 1]}] [lindex $figures 4]]
}

# SRAM CLOCK LEADS
# Lead is the clk_core register mean less the arrival at the macro's clock pin, grouped as in the
# stage report.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set pin [get_pins [$inst getName]/clk]
    lappend macros [list [$inst getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}
set sram_groups {luma u_band_store.g_luma* chroma u_band_store.g_chroma* carry u_band_store.g_carry* \
  parameters u_band_store.u_*_store* sao_output u_back.u_banks* coefficients u_back.u_coef_store*}
set grouped 0
foreach {group pattern} $sram_groups {
  set leads {}
  set slews {}
  foreach macro $macros {
    if {[string match $pattern [lindex $macro 0]]} {
      lappend leads [expr {$register_mean - [lindex $macro 1]}]
      lappend slews [lindex $macro 2]
    }
  }
  if {[llength $leads] == 0} {
    continue
  }
  incr grouped [llength $leads]
  puts [format "clock_report: %s SRAM %s: %d pins, lead %.1f to %.1f ps, worst slew %.1f ps" $corner $group \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::max {*}$slews]]
}
if {$grouped != [llength $macros]} {
  error "[expr {[llength $macros] - $grouped}] SRAM clock pins fall in no group"
}

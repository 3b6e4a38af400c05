define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The patched nets have lost part of their wires, so the whole layout is timed on placement
# estimates here, with the clock wires taken as M5 as the tree builder took them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_wns -digits 1
report_tns -digits 1

# FREE CELLS
# Only the new cells and the logic on touched nets may be sized or buffered. Registers, clock
# cells and everything else of the start stay as they are.
set touched {}
set file [open $::env(TOUCHED) r]
while {[gets $file name] >= 0} {
  dict set touched $name 1
}
close $file
set start_names {}
set file [open $::env(START_CELLS) r]
while {[gets $file name] >= 0} {
  dict set start_names $name 1
}
close $file

set free 0
set held {}
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  dict set before $name [list [$master getName] [$inst getLocation]]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![dict exists $start_names $name]} {
    incr free
    continue
  }
  set open 0
  if {![regexp {^(DFF|SDF|ICG|ASYNC)} [$master getName]] && ![string match clk* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [dict exists $touched [$net getName]]} {
        set open 1
        break
      }
    }
  }
  if {$open} {
    incr free
  } else {
    lappend held $inst
  }
}
foreach inst $held {
  set_dont_touch [sta::db_inst_to_sta $inst]
}
utl::info FLW 955 "$free cells free for repair, [llength $held] held"

# CHANGED ENDPOINTS
# An ECO is repaired for its changed endpoints alone. The start misses by hundreds
# of picoseconds elsewhere on placement estimates where it meets on the routed layout, and repairing
# against those buffers long nets that the routed layout does not need. The repair on the extracted
# layout then mends what the new loads cost the start's own paths.
set held_nets {}
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set kept {}
  set file [open $::env(ENDPOINTS) r]
  while {[gets $file name] >= 0} {
    dict set kept $name 1
  }
  close $file
  set others {}
  foreach pin [all_registers -data_pins] {
    if {![dict exists $kept [string map {\\ {}} [get_full_name $pin]]]} {
      lappend others $pin
    }
  }
  set_false_path -to $others
  set_false_path -to [all_outputs]
  utl::info FLW 958 "[dict size $kept] endpoints repaired, [llength $others] set aside"

  # Buffers go on the patch's own nets and the touched ones only. The start's logic ahead of the
  # bound pins is timed on estimates here, and its buffering is better left to the extracted repair.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]]} {
      continue
    }
    set own 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_names [[$iterm getInst] getName]]} {
        set own 1
        break
      }
    }
    if {!$own && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  utl::info FLW 959 "[llength $held_nets] nets held"
  report_wns -digits 1
  report_tns -digits 1
}

# REPAIR
repair_design -slew_margin 15
# Cells keep their places and the clock tree stays; the new cones may be rebuilt.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_last_gasp -remap
report_wns -digits 1
report_tns -digits 1

# Hold buffers that the repair adds on placement estimates are taken out again: the repair on
# the extracted layout puts back what the routed clock tree needs.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
}
utl::info FLW 957 "[llength $hold_buffers] hold buffers of the placement estimates taken out"

# PLACEMENT
# New and resized cells are legalized with the rest locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {[$inst getPlacementStatus] eq "PLACED" && !$changed && [dict exists $start_names $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
remove_fillers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $held {
  unset_dont_touch [sta::db_inst_to_sta $inst]
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Every net of a cell that is new, resized or moved is routed again.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr count
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 956 "$count cells new, resized or moved by the repair"

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILLER_$::env(PREFIX) $fillers

set file [open $::env(TOUCHED_OUT) w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
write_db $::env(ODB_OUT)

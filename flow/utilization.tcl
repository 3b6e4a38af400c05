set stage $::env(STAGE)
set halo [expr {[info exists ::env(HALO_UM)] ? $::env(HALO_UM) : 2.0}]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc box_area {box} {
  lassign $box x0 y0 x1 y1
  expr {double($x1 - $x0) * ($y1 - $y0)}
}

# CELLS BY KIND
# Fillers and decaps share the kit's spacer class, so the kinds are told apart by name.
foreach kind {logic tap fill decap macro} {
  set count($kind) 0
  set area($kind) 0.0
}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
    set bbox [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    lappend macro_boxes [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
      [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match FILLER* $name]} {
    set kind fill
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}

# MACROS WITH THEIR HALOS
# The union of the halo boxes inside the core, on the grid of their own edges, since the halos of
# columns that stand back to back overlap.
set xs [lsort -unique -integer [concat [lindex $core_box 0] [lindex $core_box 2] \
  {*}[lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -unique -integer [concat [lindex $core_box 1] [lindex $core_box 3] \
  {*}[lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set halo_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  if {$x0 < [lindex $core_box 0] || $x1 > [lindex $core_box 2]} {
    continue
  }
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr {$j + 1}]]
    if {$y0 < [lindex $core_box 1] || $y1 > [lindex $core_box 3]} {
      continue
    }
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set halo_area [expr {$halo_area + double($x1 - $x0) * ($y1 - $y0)}]
        break
      }
    }
  }
}

# FIGURES
set um2 [expr {double($dbu) * $dbu}]
set core_um2 [expr {[box_area $core_box] / $um2}]
set halo_um2 [expr {$halo_area / $um2}]
foreach kind {logic tap fill decap macro} {
  set area_um2($kind) [expr {$area($kind) / $um2}]
  puts [format "utilization: %s %s %d cells %.1f um2" $stage $kind $count($kind) $area_um2($kind)]
}
set free_um2 [expr {$core_um2 - $area_um2(macro)}]
set open_um2 [expr {$core_um2 - $halo_um2}]
set all_cells [expr {$area_um2(logic) + $area_um2(tap) + $area_um2(fill) + $area_um2(decap)}]
puts [format "utilization: %s core %.1f um2, macros %.1f um2, macros with %.1f um halos %.1f um2" \
  $stage $core_um2 $area_um2(macro) $halo $halo_um2]
puts [format "utilization: %s logic %.2f%% of core less macros, %.2f%% of core less halos; with taps, fill and decap %.2f%% and %.2f%%; logic and macros %.2f%% of core" \
  $stage [expr {100 * $area_um2(logic) / $free_um2}] [expr {100 * $area_um2(logic) / $open_um2}] \
  [expr {100 * $all_cells / $free_um2}] [expr {100 * $all_cells / $open_um2}] \
  [expr {100 * ($area_um2(logic) + $area_um2(macro)) / $core_um2}]]

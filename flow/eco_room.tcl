source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOM FOR LATE CHANGES
# The scheduler and the filter lanes' root clock gate take the late changes, so the cells around
# them are held below a density at which 300 new cells still legalize. The area is that of the
# middle 90% of the unit's cells after the first placement, widened by the reach.
set listing [open $::env(REPORTS_DIR)/eco_room.txt w]
dict for {name room} $plan_eco_room {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match [dict get $room cells] [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {[$box xCenter] / double($dbu)}]
      lappend ys [expr {[$box yCenter] / double($dbu)}]
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 930 "no cells match [dict get $room cells] for $name"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {[llength $xs] - 1 - $low}]
  set reach [dict get $room reach]
  lassign $plan_core core_x0 core_y0 core_x1 core_y1
  set x0 [expr {max($core_x0, [lindex $xs $low] - $reach)}]
  set y0 [expr {max($core_y0, [lindex $ys $low] - $reach)}]
  set x1 [expr {min($core_x1, [lindex $xs $high] + $reach)}]
  set y1 [expr {min($core_y1, [lindex $ys $high] + $reach)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [dict get $room max_density]
  puts $listing "$name $x0 $y0 $x1 $y1"
  utl::info FLW 931 [format "%s: %d cells, density held to %d%% in %.1f %.1f %.1f %.1f" \
    $name [llength $xs] [dict get $room max_density] $x0 $y0 $x1 $y1]
}
close $listing

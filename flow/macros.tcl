source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

# PLACE COLUMNS
# The plan names each macro by its instance in the netlist. Orientations stay R0 or MY, so the
# pins on the macro's long edge face a channel.
set placed {}
foreach entry $plan_macros {
  lassign $entry name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "the plan names $name, which the netlist lacks"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $name
}

# Every macro of the netlist must have its place in the plan. The database escapes brackets in names.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string map {\\ {}} [$inst getName]] ni $placed} {
    utl::error FLW 902 "macro [$inst getName] has no place in the plan"
  }
}
utl::info FLW 903 "placed [llength $placed] macros in columns"

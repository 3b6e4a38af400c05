read_db $::env(ODB)
set block [ord::get_db_block]

# INCREMENTAL ROUTE
# Old wires of the touched nets go, and a new net without wires is reconnected at one pin so
# that the global router takes it up as well.
set_routing_layers -signal M2-M7
global_route -start_incremental
set file [open $::env(TOUCHED) r]
set count 0
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr count
}
close $file
global_route -end_incremental
utl::info FLW 950 "$count nets routed again"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -output_drc $::env(DRC_REPORT)
write_db $::env(ODB_OUT)

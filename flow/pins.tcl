source $::env(FLOORPLAN_PLAN)

# PIN REGIONS
# Each group of ports keeps the edge segment that the plan gives it.
foreach region $plan_pins {
  lassign $region edge begin end patterns
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}

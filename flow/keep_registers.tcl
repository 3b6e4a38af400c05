# REGISTERS FOR THE LATE REVISIONS
# The scheduler's per-slot record of the links that sent a header (contributors) is read only by the
# arbitration revision. The RTL keeps it, and it must survive the removal of dead logic here so that
# the revision's ECO finds the registers on the routed base and adds only its own logic.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match "u_scheduler.contributors*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  utl::error FLW 930 "no u_scheduler.contributors register found to keep"
}
utl::info FLW 931 "$kept registers kept for the late revisions"

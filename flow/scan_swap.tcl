# The registers kept for the late revisions are released once the dead logic is gone, since the
# swap below replaces every flop.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match "u_scheduler.contributors*" [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]

# SWAP FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold. SDFH has QN only, like DFFHQN, so
# the function is kept. The first stage of each synchronizer stays a plain flop off the chains, and
# the reset synchronizers' flops have an asynchronous set, for which no scan flop exists.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*sync_stage1*} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 910 "swapped $swapped flops for scan flops, kept $kept synchronizer first stages"

read_db $::env(ODB)
source $::env(PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(PREFIX)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "no instance $name in the start database"
  }
  return $inst
}

proc make_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "no master $name"
  }
  return $master
}

# The database keeps the brackets of names escaped, as read from the netlist.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A reference is {pin INSTANCE PIN} or {port NAME}: the net on that pin or port, made if it has none.
set net_count 0
proc reference_net {reference} {
  global prefix net_count
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 942 "no port $name"
    }
    return [$bterm getNet]
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 943 "no pin $pin on $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    incr net_count
    set net [odb::dbNet_create $block "${prefix}net_$net_count"]
    $iterm connect $net
  }
  return $net
}

# FILLERS
# The start database is the filled one; fillers and decaps are laid again after placement.
remove_fillers
set start_insts {}
set file [open $::env(START_CELLS) w]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
  puts $file [$inst getName]
}
close $file

# Every net whose pins change is noted, so that its wires are routed again.
set touched {}

# NEW CELLS
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master
  lappend new_insts [odb::dbInst_create $block [make_master $master] $name]
}

# NEW REGISTERS
# Each new flop is a sink of the leaf net of the nearest flop under the same clock root, which
# is only known once its place is. The flops are made here and wired to their clock later.
set flop_domains {}
foreach entry $eco_flops {
  lassign $entry name master root domain
  set inst [odb::dbInst_create $block [make_master $master] [db_name $name]]
  lappend new_insts $inst
  dict set flop_domains [db_name $name] $domain
}

foreach entry $eco_connections {
  lassign $entry name pin reference
  set net [reference_net $reference]
  [[find_inst $name] findITerm $pin] connect $net
  lappend touched [$net getName]
}

# ENDPOINTS
set old_nets {}
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  set net [reference_net $reference]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old_net getName]
    lappend touched [$old_net getName]
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# REMOVED REGISTERS
# A removed scan flop is cut out of its chain: its successor takes its scan input.
foreach name $eco_removed {
  set inst [find_inst $name]
  set scan_in "NULL"
  if {[$inst findITerm SI] ne "NULL"} {
    set scan_in [[$inst findITerm SI] getNet]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $scan_in ne "NULL"} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "SI" || [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
          $load disconnect
          $load connect $scan_in
        }
      }
    }
    lappend old_nets [$net getName]
    lappend touched [$net getName]
  }
  odb::dbInst_destroy $inst
}

# SWEEP
# Gates left without loads are removed, back through their inputs, so that each old cone goes.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|ASYNC)} [$master getName]]}]
}

set swept 0
set swept_names {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
    continue
  }
  set inputs {}
  set keep 0
  foreach inst $drivers {
    if {![is_logic $inst]} {
      set keep 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set keep 1
      }
    }
  }
  if {$keep} {
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs [$input getName]
      }
    }
    dict set swept_names $inst 1
    odb::dbInst_destroy $inst
    incr swept
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
  lappend touched {*}$inputs
  lappend pending {*}$inputs
}
utl::info FLW 944 "$swept cells swept"

# A copied cell can itself be left without loads, where a pin that took it takes another cone in
# the end; such cells are swept with the rest and are no longer new.
set live {}
foreach inst $new_insts {
  if {![dict exists $swept_names $inst]} {
    lappend live $inst
  }
}
set new_insts $live

# PLACES OF NEW CELLS
# Each new cell starts at the mean of the cells it connects to; new neighbours count from the
# second round on, after every new cell has a first place.
set placed {}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $start_insts $other_name] || [dict exists $placed $other_name]} {
          lassign [inst_center $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

# CLOCK AND SCAN OF NEW FLOPS
# The nearest flop under the same clock root lends its clock leaf and scan enable, and the new
# flop goes into its chain just ahead of it. Each flop lends once, so that the new sinks spread
# over the leaves of a neighbourhood.
set chains_in $::env(CHAINS_IN)
set listing {}
set chain_of {}
set file [open $chains_in r]
while {[gets $file line] >= 0} {
  if {[llength $line] == 3} {
    lappend listing $line
    dict set chain_of [lindex $line 2] [lindex $line 0]
  }
}
close $file

set inserted {}
set lenders {}
dict for {name domain} $flop_domains {
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach other_name $domain {
    set other [$block findInst $other_name]
    if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    if {![dict exists $chain_of [string map {\\ {}} $other_name]] || [dict exists $lenders [$other getName]]} {
      continue
    }
    lassign [inst_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 945 "no scan flop of the same clock near $name"
  }
  dict set lenders [$best getName] 1
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  lappend touched [$clock_net getName]
  if {[$inst findITerm SE] ne "NULL"} {
    set enable_net [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $enable_net
    set scan_net [[$best findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_net
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend touched [$enable_net getName] [$scan_net getName] [[[$inst findITerm QN] getNet] getName]
    dict set inserted [string map {\\ {}} [$best getName]] [string map {\\ {}} $name]
  }
  utl::info FLW 946 [format "%s on the clock of %s, %.1f um away" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# A removed flop leaves its chain's listing, as it left the chain above.
set removed_names {}
foreach name $eco_removed {
  dict set removed_names [string map {\\ {}} $name] 1
}
set file [open $::env(CHAINS_OUT) w]
foreach line $listing {
  lassign $line chain clock name
  if {[dict exists $removed_names $name]} {
    continue
  }
  if {[dict exists $inserted $name]} {
    puts $file "$chain $clock [dict get $inserted $name]"
  }
  puts $file $line
}
close $file

# PLACEMENT
# Only new cells are placed: every cell of the start is locked for the legalizer and freed after.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILLER_${prefix} $fillers

# LISTS
set file [open $::env(TOUCHED) w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
utl::info FLW 947 "[llength $new_insts] cells added, [llength [lsort -unique $touched]] nets touched"

write_db $::env(ODB_OUT)

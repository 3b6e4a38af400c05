set block [ord::get_db_block]
set core_chains 39
set reg_chain 39

# CLOCK OF EACH FLOP
# A flop belongs to the port at the root of its clock net, through clock gates, buffers and inverters.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set root [[lindex $bterms 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set entry [list $inst [$box xMin] [$box yMin] $clock]
  switch -- $clock {
    clk_core { lappend core_flops $entry }
    clk_reg { lappend reg_flops $entry }
    default { utl::error FLW 920 "scan flop [$inst getName] has no clock port at its root" }
  }
}

# ORDER BY LOCATION
# The clk_core flops are cut into equal horizontal bands, one a chain. Each chain runs east along
# the lower half of its band and back west along the upper half, so both ends lie at the west edge.
proc band_order {flops} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set east [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [concat $east $west]
}

set chains {}
set sorted [lsort -integer -index 2 $core_flops]
set total [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [band_order [lrange $sorted $first $last]]
}
dict set chains $reg_chain [band_order $reg_flops]

# STITCH
# SDFH has QN only, so each stage inverts the value that it shifts on.
set tie_nets {}
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $listing "$chain [lindex $entry 3] [string map {\\ {}} [$inst getName]]"
  }

  # The scan output is tied low until now; its port buffer takes the chain's last output instead.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 921 "scan_out\[$chain\] is not driven by a port buffer"
  }
  set input [[$driver getInst] findITerm A]
  lappend tie_nets [$input getNet]
  $input disconnect
  $input connect $net
  utl::info FLW 922 "chain $chain: [llength $flops] flops"
}
close $listing

# Tie cells that now drive nothing are removed.
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Every scan flop must now have its scan input.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 923 "scan flop [$inst getName] is on no chain"
  }
}

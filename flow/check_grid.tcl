read_db $::env(ODB)
set block [ord::get_db_block]

# SUPPLY PINS
# Every cell and macro supply pin must sit on VDD or VSS, cells added by repair included.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}

# GRID
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "grid $net: $message"
    set failed 1
  }
}
puts "grid: $open_pins open supply pins"
if {$open_pins > 0 || $failed} {
  exit 1
}

set window $::env(WINDOW)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ACTIVITIES OF THE WINDOW
# One line a bit of the RTL: name, transitions per clk_core cycle, share of time high.
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  lassign $line name density duty
  set activity($name) [list $density $duty]
}
close $file

# Register bits, clock gate outputs and macro outputs take the values of their RTL names. A
# register is named after its RTL bit with a suffix of synthesis, and a QN output has the
# complement of its duty.
set block [ord::get_db_block]
set registers 0
set annotated_registers 0
set gates 0
set annotated_gates 0
set macro_pins 0
set annotated_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_name [[$iterm getMTerm] getName]
        incr macro_pins
        if {[info exists activity($name.$pin_name)]} {
          lassign $activity($name.$pin_name) density duty
          set_power_activity -pins [sta::find_pin "[$inst getName]/$pin_name"] -activity $density -duty $duty -clock clk_core
          incr annotated_pins
        }
      }
    }
  } elseif {[string match ICG* $master_name]} {
    incr gates
    if {[info exists activity($name.GCLK)]} {
      lassign $activity($name.GCLK) density duty
      set_power_activity -pins [sta::find_pin "[$inst getName]/GCLK"] -activity $density -duty $duty -clock clk_core
      incr annotated_gates
    }
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    incr registers
    regsub {\$.*$} $name {} bit
    if {![info exists activity($bit)]} {
      continue
    }
    lassign $activity($bit) density duty
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin_name [[$iterm getMTerm] getName]
        set pin_duty [expr {[string match QN* $pin_name] ? 1.0 - $duty : $duty}]
        set_power_activity -pins [sta::find_pin "[$inst getName]/$pin_name"] -activity $density -duty $pin_duty -clock clk_core
      }
    }
    incr annotated_registers
  }
}

# INPUT PORTS
set ports 0
set annotated_ports 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  incr ports
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -activity $density -duty $duty -clock clk_core
    incr annotated_ports
  }
}

# POWER
report_activity_annotation
report_power -digits 4
set power [sta::design_power [sta::cmd_scene]]
set total [lindex $power 3]
set macros [lindex $power 19]
puts [format "window_power: %s registers %d of %d gates %d of %d macro outputs %d of %d inputs %d of %d" \
  $window $annotated_registers $registers $annotated_gates $gates $annotated_pins $macro_pins $annotated_ports $ports]
puts [format "window_power: %s cells %.4f mW macros %.4f mW" $window [expr {1e3 * ($total - $macros)}] [expr {1e3 * $macros}]]

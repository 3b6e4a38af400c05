# Timing repair on the extracted routed layout, as a hook after detailed routing. The global route's
# estimates of the clock wires are far from the extracted ones, so setup and hold are repaired here
# once more, at both corners, and the router's violation report is written again afterwards.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The functional constraints hold scan_en at 0, and a net under a constant gets no slew, so the scan
# enable tree would go unrepaired; sign-off checks its slew in both modes. scan_en has no input
# delay, so freeing it here adds no timed path of its own, and the scan chains' hold is repaired too.
unset_case_analysis [get_ports scan_en]

# PORT HOLD CHAINS
# Hold buffers on the link and AXI inputs were sized on the tree's estimated arrivals, which the
# extracted tree moves by tens of picoseconds, so some chains hold data far longer than the fast
# corner asks and cost the slow corner's setup. They are taken out here, and the repair below puts
# back what the extracted layout needs at both corners.
set block [ord::get_db_block]
set port_holds {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(ing[0-9]_(data|valid)|axi_.*ready|axi_b.*)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] ""]
    if {[llength $loads] == 1} {
      set inst [lindex $loads 0]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        if {[string match hold* [$inst getName]]} {
          lappend port_holds [$inst getName]
        }
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}
utl::info FLW 970 "[llength $port_holds] hold buffers taken off the port inputs"
if {[llength $port_holds] > 0} {
  remove_buffers {*}$port_holds
}
repair_routed_timing -hold_margin 5 -all_gains \
  -design_args [list -slew_margin 15] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt

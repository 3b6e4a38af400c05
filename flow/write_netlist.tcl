read_db $::env(ODB)
set block [ord::get_db_block]

# The reference ties the scan outputs low and the layout drives them from the chains, so the
# equivalence netlist leaves these ports out; the scan enable is held at 0 there instead. The scan
# shift simulation sets SCAN_PORTS=keep to have them.
if {![info exists ::env(SCAN_PORTS)] || $::env(SCAN_PORTS) ne "keep"} {
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set prefix $::env(VIEWS)/$::env(DESIGN)

# ABSTRACT AND NETLIST
if {$::env(CORNER) eq "none"} {
  write_abstract_lef -bloat_occupied_layers $prefix.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $prefix.v
  exit
}

# TIMING VIEW AND PARASITICS OF ONE CORNER
# Each corner is written in a session of its own, so that no view takes the delays of another.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef ${prefix}_$::env(CORNER).spef

# The timer sees no wire of the extraction until the SPEF is read back.
read_spef ${prefix}_$::env(CORNER).spef
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) ${prefix}_$::env(CORNER).lib

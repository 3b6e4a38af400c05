set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The slow corner only, RVT and LVT cells; the SRAM views come last because the first file sets the units.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 is barred because it has no scan twin, so every flop maps to DFFHQN, which becomes SDFH.
set_dont_use $env(SYNTH_DONT_USE)

# SOURCES
read_rtl -top $top {*}$env(SYNTH_FILES)

# HIERARCHY
# Logic is optimised across the units, but every cell keeps its unit's path in its name, for counts and placement by unit.
set_keep_hierarchy -all -across -min_size 500

# REGISTERS
# Registers keep their names and polarity, so the RTL check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_core_n rst_reg_n rst_fabric_n}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/synth.v

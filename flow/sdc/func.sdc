# CLOCKS
set core_period 740.7
set reg_period 4000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift off, reset synchronizers and clock gates in their functional state.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the scan bypass of the reset synchronizers is off.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take 10% either way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
# Same reason as the early derate above.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]
set at_reg [at_mean_arrival clk_reg]

# INGRESS LINKS
set link_inputs [get_ports {ing*_valid ing*_data[*]}]
set link_outputs [get_ports {ing*_credit}]
set_input_delay {*}$at_core -max 370 $link_inputs
set_input_delay {*}$at_core -min 0 $link_inputs
set_output_delay {*}$at_core -max 370 $link_outputs
set_output_delay {*}$at_core -min 0 $link_outputs

# AXI WRITE MASTER
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awid[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                             axi_awcache[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$at_core -max 300 $axi_inputs
set_input_delay {*}$at_core -min 0 $axi_inputs
set_output_delay {*}$at_core -max 300 $axi_outputs
set_output_delay {*}$at_core -min 0 $axi_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg -max 1800 $reg_inputs
set_input_delay {*}$at_reg -min 0 $reg_inputs
set_output_delay {*}$at_reg -max 1800 $reg_outputs
set_output_delay {*}$at_reg -min 0 $reg_outputs

# SCAN PORTS
# Chains 0 to 38 shift on clk_core and chain 39 on clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$at_core -max 200 $core_scan_in
set_input_delay {*}$at_core -min 0 $core_scan_in
set_output_delay {*}$at_core -max 200 $core_scan_out
set_output_delay {*}$at_core -min 0 $core_scan_out
set_input_delay {*}$at_reg -max 1000 [get_ports {scan_in[39]}]
set_input_delay {*}$at_reg -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$at_reg -max 1000 [get_ports {scan_out[39]}]
set_output_delay {*}$at_reg -min 0 [get_ports {scan_out[39]}]

# RESETS
set reset_ports [get_ports {rst_core_n rst_reg_n rst_fabric_n}]
# The resets are asserted asynchronously and reach only synchronizers, so they get a bound in place of a budget.
# The shortest reset lasts 8 clk_core cycles, so an assertion that reaches every synchronizer flop within two periods is seen in time.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $reset_ports
# Same reason as the bound above: a synchronizer takes the release, so there is no hold requirement.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# Register requests cross into clk_core through toggle synchronizers with the address and data held, so the held bits must settle within one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same reason as the bound above: the synchronizer, not a hold check, protects the capture.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledges and read data cross into clk_reg the same way, so they are bounded by one clk_reg period.
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same reason as the bound above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# CLOCK
create_clock -name clk_core -period 740.7 [get_ports clk]

# BOUNDARY
# Arrivals after the clock edge as the routed base has them at the bound pins, with the clock
# tree's latency taken off. The next requests come last, at the end of the request logic, and the
# free credits cross from the link edges. The pick reads the patch's outputs.
set_input_delay 500 -clock clk_core [get_ports request_next*]
set_input_delay 400 -clock clk_core [get_ports {issued_next* tag_next* oldest_tag_next}]
set_input_delay 250 -clock clk_core [get_ports free_credit_n*]
set_input_delay 150 -clock clk_core [get_ports {contributors_n* request_n*}]
set_output_delay 400 -clock clk_core [get_ports offered_n*]

# Resets
set_input_delay 0 -clock clk_router [get_ports rst_router_n]
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]

# rst_router_n is asserted asynchronously and released through its synchronizer, so its paths get a one-period bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_router_n]
# An asynchronous assertion has no hold relation to clk_router.
set_false_path -hold -from [get_ports rst_router_n]

# rst_fabric_n is asserted asynchronously and released through its synchronizer, so its paths get a one-period bound.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_fabric_n]
# An asynchronous assertion has no hold relation to clk_fabric.
set_false_path -hold -from [get_ports rst_fabric_n]

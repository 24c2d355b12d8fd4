# Router and fabric clocks
create_clock -name clk_router -period $router_period [get_ports clk_router]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup $router_setup_uncertainty [get_clocks clk_router]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_router clk_fabric}]

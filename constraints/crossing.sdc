# Router and fabric crossing

# Register accesses cross through a request and acknowledge handshake with the data held stable, and events
# through toggle synchronizers, so a path from the router side gets a bound of one router period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_router] -to [get_clocks clk_fabric]
# The receiving side samples the handshake through synchronizers, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_router] -to [get_clocks clk_fabric]

# The acknowledge, the read data and the configuration cross back the same way, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_router]
# The router side samples through synchronizers or held data, so there is no hold relation either.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_router]

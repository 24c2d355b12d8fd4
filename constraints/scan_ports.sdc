# Scan ports
source /opt/signoff/sdc.tcl
set router_scan [at_mean_arrival clk_router]
set fabric_scan [at_mean_arrival clk_fabric]

set_input_delay {*}$router_scan -max [expr {0.4 * $router_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$router_scan -min 0 [get_ports {scan_en scan_mode}]

# Chain 15 holds the fabric-clock registers and chains 0 to 14 the router-clock ones.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} {
    set scan_clock $fabric_scan
    set budget [expr {0.4 * $fabric_period}]
  } else {
    set scan_clock $router_scan
    set budget [expr {0.4 * $router_period}]
  }
  set_input_delay {*}$scan_clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$scan_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Torus and local ports on clk_router
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_router]

set torus_inputs [get_ports {
  xp_in_* xp_link_up xn_in_* xn_link_up
  yp_in_* yp_link_up yn_in_* yn_link_up
  zp_in_* zp_link_up zn_in_* zn_link_up
}]
set torus_outputs [get_ports {xp_out_* xn_out_* yp_out_* yn_out_* zp_out_* zn_out_*}]
set_input_delay {*}$outside -max 400 $torus_inputs
set_input_delay {*}$outside -min 0 $torus_inputs
set_output_delay {*}$outside -max 400 $torus_outputs
set_output_delay {*}$outside -min 0 $torus_outputs

set local_inputs [get_ports loc_in_*]
set local_outputs [get_ports loc_out_*]
set_input_delay {*}$outside -max 500 $local_inputs
set_input_delay {*}$outside -min 0 $local_inputs
set_output_delay {*}$outside -max 500 $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs

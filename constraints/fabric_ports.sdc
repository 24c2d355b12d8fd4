# AHB-Lite slave and fault interrupt on clk_fabric
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_fabric]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq_fault}]
set_input_delay {*}$outside -max 900 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 900 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

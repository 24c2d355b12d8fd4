# Scan shift mode
set router_period 10000
set fabric_period 10000
set router_setup_uncertainty 300
set fabric_setup_uncertainty 300
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# scan_mode opens every clock gate and bypasses the reset synchronizers during shift.
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir router_ports.sdc]
source [file join $sdc_dir fabric_ports.sdc]
source [file join $sdc_dir scan_ports.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossing.sdc]

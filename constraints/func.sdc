# Functional mode
set router_period 1000
set fabric_period 2000
set router_setup_uncertainty 30
set fabric_setup_uncertainty 60
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Scan is idle in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]
# The clock gates' test enable and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir router_ports.sdc]
source [file join $sdc_dir fabric_ports.sdc]
source [file join $sdc_dir scan_ports.sdc]
source [file join $sdc_dir resets.sdc]
source [file join $sdc_dir crossing.sdc]

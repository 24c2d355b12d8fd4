# Drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM abstracts come with typical Liberty only, so their delays take 10% either way
# and their setup and hold checks grow by 10%. A cell-delay derate alone leaves the checks
# as the Liberty gives them.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

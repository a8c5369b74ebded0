# Tumen-BTP, parts shared by every mode (ps, fF)

# drivers and loads at every port, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, used at every corner, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

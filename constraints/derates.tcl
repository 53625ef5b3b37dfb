# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TYPICAL-ONLY MACROS
# The SRAM and register file views exist at the typical corner only, so their arcs carry a 10%
# derate at every corner in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
# Late side of the same macro derate
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
# Early side for the key FIFO register file
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
# Late side for the key FIFO register file
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

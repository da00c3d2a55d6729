create_clock -name clk -period 1111 [get_ports clk]
set_timing_derate -late -cell_delay 1.40 [get_lib_cells */fakeram_256x128]

# spb_row timing views for the top, functional mode

create_clock -name clk -period 7.142 [get_ports clk]
set_propagated_clock [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]

# The clock port gets no driving cell, because write_timing_model would add that cell's delay
# to every arc. The top times its own driver of clk.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

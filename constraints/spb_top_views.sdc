# spb_top timing views for chip integration, functional mode

create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name sc_clk -period 25.0 [get_ports sc_clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_row*/scan_en_thru]

# No input gets a driving cell, because write_timing_model would add that cell's delay to
# every arc from the port. Integration times its own drivers.
set_load 0.010 [all_outputs]

# register port handshake between sc_clk and clk
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks sc_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sc_clk]

# asynchronous resets
set_max_delay -ignore_clock_latency 7.142 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 25.0 -from [get_ports sc_rst_n]
set_false_path -hold -from [get_ports sc_rst_n]

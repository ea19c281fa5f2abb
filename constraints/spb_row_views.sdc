# spb_row timing views for the top, functional mode

create_clock -name clk -period 7.142 [get_ports clk]
set_propagated_clock [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]

# No input gets a driving cell, because write_timing_model would add that cell's delay to
# every arc, which hides hold misses at the top. The model's tables take the top's own
# transition at each pin.
set_load 0.010 [all_outputs]

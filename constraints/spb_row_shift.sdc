# spb_row, scan shift

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.214 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# While shifting, every scan flip-flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# The timed reset is held inactive while shifting, so that no pattern is cleared on its way through.
set_case_analysis 1 [get_ports rst_n]

source constraints/spb_row_ports.sdc

# spb_top, scan shift

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name sc_clk -period 40.0 [get_ports sc_clk]
set_clock_uncertainty -setup 0.214 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# While shifting, every scan flip-flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# The partitions' timing models pass scan_en on as an arc without a logic function, so the
# constant stops at each of them. It is held again where each model hands it on, to the
# next partition north and, out of u_row0, to the top's own scan enable.
set_case_analysis 1 [get_pins u_row*/scan_en_thru]

# Both resets are held inactive while shifting, so that no pattern is cleared on its way through.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports sc_rst_n]

source constraints/spb_top_ports.sdc

# scan chains, half the shift period on each side
set period [get_property [get_clocks clk] period]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$main -max [expr {0.5 * $period}] $scan_inputs
set_input_delay {*}$main -min 0.0 $scan_inputs
set_output_delay {*}$main -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$main -min 0.0 [get_ports scan_out*]

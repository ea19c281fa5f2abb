# spb_row, functional mode

create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.214 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan shift is off in this mode, so scan flip-flops take their functional input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/spb_row_ports.sdc

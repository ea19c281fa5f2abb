# spb_top, functional mode

create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name sc_clk -period 25.0 [get_ports sc_clk]
set_clock_uncertainty -setup 0.214 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan shift is off in this mode, so scan flip-flops take their functional input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The partitions' timing models pass scan_en on as an arc without a logic function, so the
# constant stops at each of them. It is held again where each model hands it on, to the
# next partition north and, out of u_row0, to the top's own scan enable.
set_case_analysis 0 [get_pins u_row*/scan_en_thru]

source constraints/spb_top_ports.sdc

# The scan ports carry no test data in this mode. A tenth of the period on each side keeps
# the chain ends timed without an exception.
set period [get_property [get_clocks clk] period]
set_input_delay {*}$main -max [expr {0.1 * $period}] [get_ports scan_in*]
set_input_delay {*}$main -min 0.0 [get_ports scan_in*]
set_output_delay {*}$main -max [expr {0.1 * $period}] [get_ports scan_out*]
set_output_delay {*}$main -min 0.0 [get_ports scan_out*]

# The register port crosses between sc_clk and clk as a request level and an acknowledge
# level, each through a two-flop synchronizer, while address, write data and read data are
# held stable. Every path between the clocks is part of that handshake. Each is bounded to
# one clk period, so held data settles before the synchronized level can select it, and
# their hold checks are dropped because the handshake keeps the data stable across the edge.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks sc_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sc_clk]

# Both resets are asynchronous at the pins and reach only the first two stages of their
# own reset synchronizer, which takes care of a release near the clock edge. Assertion is
# bounded to one period of that clock, and the release has no hold check to meet.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 25.0 -from [get_ports sc_rst_n]
set_false_path -hold -from [get_ports sc_rst_n]

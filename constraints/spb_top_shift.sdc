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

# register crossing
set main_data [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "lib_pin_name == D"]
set control_data [get_pins -of_objects [all_registers -edge_triggered -clock sc_clk] -filter "lib_pin_name == D"]
set request_stage [get_pins -of_objects [get_cells u_cfg.u_clk.u_request_sync.stage1*] -filter "lib_pin_name == SCD"]
set acknowledge_stages [get_pins -of_objects [get_cells {u_cfg.u_sc.u_ack_sync.stage1* u_cfg.u_sc.u_idle_sync.stage1*}] \
  -filter "lib_pin_name == SCD"]

# The register crossing is still timed between the two clocks here, but with scan_en asserted
# every capture register loads its scan input and the crossing's data inputs carry nothing, so
# their hold checks are dropped. The synchronizers' first stages are kept off the chains with
# SCD tied to D, so that pin goes with D; before scan insertion they have none. Chain 0 crosses the clocks only through scan_lockup_0
# and out at scan_out, which end on SCD or a port and keep their hold checks.
set_false_path -hold -from [get_clocks sc_clk] -to [concat $main_data $request_stage]
set_false_path -hold -from [get_clocks clk] -to [concat $control_data $acknowledge_stages]

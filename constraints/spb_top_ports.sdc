# spb_top port budgets, shared by both modes

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set control [at_mean_arrival sc_clk]

# ADC bank
set_input_delay {*}$main -max 2.9 [get_ports adc_*]
set_input_delay {*}$main -min 0.0 [get_ports adc_*]

# fit unit
set fit_inputs [get_ports -filter "direction == input" fit_*]
set_input_delay {*}$main -max 3.2 $fit_inputs
set_input_delay {*}$main -min 0.0 $fit_inputs
set fit_outputs [get_ports -filter "direction == output" fit_*]
set_output_delay {*}$main -max 3.6 $fit_outputs
set_output_delay {*}$main -min 0.0 $fit_outputs

# register port, 40% of the sc_clk period on each side
set control_period [get_property [get_clocks sc_clk] period]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$control -max [expr {0.4 * $control_period}] $cfg_inputs
set_input_delay {*}$control -min 0.0 $cfg_inputs
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$control -max [expr {0.4 * $control_period}] $cfg_outputs
set_output_delay {*}$control -min 0.0 $cfg_outputs

# spb_row port budgets, shared by both modes

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set setup_uncertainty 0.214

proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return [get_ports $names]
}

# A feedthrough input gets the latest arrival that its slot can have in any copy, and its
# output gets what is left of the cycle after one arc, so each arc is held to its budget. An
# arc of a slotted bus is one buffer across the partition's height, which takes 0.30 to
# 0.39 ns at slow here and 0.31 to 0.37 ns between copies at the top. Its budget of 0.55 ns
# leaves the rest of the outbound cycle to the top's station and spine; at 0.5 ns the
# partition's repair doubled the feedthrough buffers' area (run 036).
set through_budget 0.55
proc feedthrough {inputs outputs arrival {arc ""}} {
  upvar 1 outside outside period period setup_uncertainty setup_uncertainty through_budget through_budget
  if {$arc eq ""} {
    set arc $through_budget
  }
  set_input_delay {*}$outside -max $arrival $inputs
  set_input_delay {*}$outside -min 0.0 $inputs
  set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $arrival - $arc}] $outputs
  set_output_delay {*}$outside -min 0.0 $outputs
}

# The station's register reaches row 3's own ADC slot within own_budget, and slot s
# arrives one arc earlier for every hop that it still has to make.
set own_budget 4.5
set own_inputs [concat [bus_bits adc_in_data 0 179] [get_ports {adc_in_strobe[0]}]]
set_input_delay {*}$outside -max $own_budget $own_inputs
set_input_delay {*}$outside -min 0.0 $own_inputs
for {set slot 1} {$slot < 4} {incr slot} {
  feedthrough [concat [bus_bits adc_in_data [expr {180 * $slot}] [expr {180 * $slot + 179}]] [get_ports "adc_in_strobe\[$slot\]"]] \
    [concat [bus_bits adc_out_data [expr {180 * ($slot - 1)}] [expr {180 * $slot - 1}]] [get_ports "adc_out_strobe\[[expr {$slot - 1}]\]"]] \
    [expr {$own_budget - $slot * $through_budget}]
}

# The own points leave a register with own_budget left for the trip to the top. Input
# slot s, which leaves as slot s+1, arrives one arc later for every hop behind it.
set own_outputs [concat [get_ports {pt_out_valid[0] pt_out_done[0]}] [bus_bits pt_out_data 0 37]]
set_output_delay {*}$outside -max $own_budget $own_outputs
set_output_delay {*}$outside -min 0.0 $own_outputs
for {set slot 0} {$slot < 3} {incr slot} {
  set next [expr {$slot + 1}]
  feedthrough [concat [get_ports "pt_in_valid\[$slot\] pt_in_done\[$slot\]"] [bus_bits pt_in_data [expr {38 * $slot}] [expr {38 * $slot + 37}]]] \
    [concat [get_ports "pt_out_valid\[$next\] pt_out_done\[$next\]"] [bus_bits pt_out_data [expr {38 * $next}] [expr {38 * $next + 37}]]] \
    [expr {$period - $setup_uncertainty - $own_budget + $slot * $through_budget}]
}

# The timed reset passes through every copy unregistered, so one pair of delays holds at all
# four: its input delay is the latest arrival in any copy (u_row3's, after three arcs) and its
# output delay what the copies below need at the latest (u_row0's, before three arcs and
# u_row3's register). The arc through its port buffers and one repeater takes 0.47 ns here.
feedthrough [get_ports rst_n] [get_ports rst_thru_n] 3.9 0.8

# register bus, registered once in every partition; the request reaches u_row0 from the
# register master in the north band over the spine
set register_inputs [get_ports {reg_in_* reg_rdata_in_*}]
set_input_delay {*}$outside -max 3.6 [get_ports reg_in_*]
set_input_delay {*}$outside -max 3.0 [get_ports reg_rdata_in_*]
set_input_delay {*}$outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_out_* reg_rdata_out_*}]
set_output_delay {*}$outside -max 3.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# row number, tied at the top and compared with the register address
set_input_delay {*}$outside -max 3.0 [get_ports row_id*]
set_input_delay {*}$outside -min 0.0 [get_ports row_id*]

# Scan ports take 40% of the period on each side of a channel. The scan enable and the
# return path pass through every copy, like the timed reset: they arrive at half the period
# (u_row3's return, from the top's end of the chains over the spine and three arcs) and the
# rest after an arc of 0.8 ns is left for the copies below.
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
feedthrough [get_ports {scan_en scan_ret_in*}] [get_ports {scan_en_thru scan_ret_out*}] [expr {0.5 * $period}] 0.8

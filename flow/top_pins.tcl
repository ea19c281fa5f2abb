# Top level pins, in the order of the pin specification

# bits of a port from bit 0, or the port alone
proc port_bits {name} {
  if {[$::block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set bit 0} {[$::block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {[llength $bits] == 0} {
    error "pins: no port $name"
  }
  return $bits
}

# North edge from the west: the ADC buses channel by channel, each channel's bits from bit 0
# and each bit for rows 0 to 3, which is the order of the partitions' slots. Then the strobe
# and event, the fit port in the fit unit's order, and the clock and reset.
set north {}
set adc_rows 4
set adc_channels [expr {[llength [port_bits adc_data0]] / 10}]
for {set channel 0} {$channel < $adc_channels} {incr channel} {
  for {set bit 0} {$bit < 10} {incr bit} {
    for {set row 0} {$row < $adc_rows} {incr row} {
      lappend north "adc_data$row\[[expr {10 * $channel + $bit}]\]"
    }
  }
}
lappend north adc_strobe adc_event
foreach port {fit_req_valid fit_req_ready fit_req_col fit_req_index fit_req_count fit_rsp_valid
              fit_rsp_data fit_event_ready fit_event_done clk rst_n} {
  lappend north {*}[port_bits $port]
}

# West edge from the north, starting 120 um below the north edge, clear of the port registers
set west {}
foreach port {sc_clk sc_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata} {
  lappend west {*}[port_bits $port]
}

# Every north pin gets its own Metal4 track with at least one free track on each side, so
# that each can drop to Metal3 without a detour. The pitch is the widest whole number of
# tracks that fits the edge, less 20 um at each corner.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set track_x 0.48
set track_y 0.42
set corner_clear 20.0
set north_tracks [expr {int(floor(($die_width - 2 * $corner_clear) / [llength $north] / $track_x))}]
if {$north_tracks < 2} {
  error "pins: [llength $north] pins don't fit the north edge with a free track between them"
}
set north_pitch [expr {$north_tracks * $track_x}]
set north_span [expr {([llength $north] - 1) * $north_pitch}]
set north_first [expr {round(($die_width - $north_span) / 2 / $track_x) * $track_x}]
set position 0
foreach pin $north {
  place_pin -pin_name $pin -layer Metal4 -pin_size {0.20 1.00} -force_to_die_boundary \
    -location [list [expr {$north_first + $position * $north_pitch}] [expr {$die_height - 0.5}]]
  incr position
}
puts [format "North edge: %d pins on Metal4 at %.2f um from %.2f to %.2f um" \
  [llength $north] $north_pitch $north_first [expr {$north_first + $north_span}]]

# register port on Metal3, three tracks apart like the north pins
set west_pitch [expr {3 * $track_y}]
set west_first [expr {floor(($core_top - 120.0) / $track_y) * $track_y}]
set position 0
foreach pin $west {
  place_pin -pin_name $pin -layer Metal3 -pin_size {1.00 0.20} -force_to_die_boundary \
    -location [list 0.5 [expr {$west_first - $position * $west_pitch}]]
  incr position
}
puts [format "West edge: %d pins on Metal3 at %.2f um from %.2f down to %.2f um" \
  [llength $west] $west_pitch $west_first [expr {$west_first - ([llength $west] - 1) * $west_pitch}]]

# Scan pins lie under u_row3's matching south pins, on the same layer, so that each is one
# straight wire.
set scan_pins {scan_en scan_en}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_in\[$chain\]" "scan_out\[$chain\]" "scan_ret_out\[$chain\]"
}
set partition [$block findInst u_row3]
foreach {pin partition_pin} $scan_pins {
  set iterm [$partition findITerm $partition_pin]
  set box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $pin -layer $layer -pin_size {0.20 1.00} -force_to_die_boundary \
    -location [list $x 0.5]
}
puts "South edge: [expr {[llength $scan_pins] / 2}] scan pins under u_row3"

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}

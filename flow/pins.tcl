# Pin window of the row partition

# Every signal pin has a position in one window centred on the partition. A position is an x
# shared by the north and south edges, so that a south pin lies exactly under the matching
# north pin of the partition below. Slotted buses interleave their slots (bit b of slot s at
# 4b + s), so that a feedthrough moves by one position from north to south.

# port, edge, first position of its group, field offset within a slot, slot width (0: not slotted)
set pin_table {
  adc_in_data          north    0    0  180
  adc_in_strobe        north    0  180    1
  adc_out_data         south    0    0  180
  adc_out_strobe       south    0  180    1
  pt_out_data          north  724    0   38
  pt_out_valid         north  724   38    1
  pt_out_done          north  724   39    1
  pt_in_data           south  724    0   38
  pt_in_valid          south  724   38    1
  pt_in_done           south  724   39    1
  reg_in_valid         north  884    0    0
  reg_in_we            north  884    1    0
  reg_in_addr          north  884    2    0
  reg_in_wdata         north  884   14    0
  reg_rdata_out_valid  north  884   30    0
  reg_rdata_out_data   north  884   31    0
  reg_out_valid        south  884    0    0
  reg_out_we           south  884    1    0
  reg_out_addr         south  884    2    0
  reg_out_wdata        south  884   14    0
  reg_rdata_in_valid   south  884   30    0
  reg_rdata_in_data    south  884   31    0
  rst_n                north  931    0    0
  rst_thru_n           south  931    0    0
  scan_out             north  931    1    0
  scan_in              south  931    1    0
  scan_en_thru         north  931    5    0
  scan_en              south  931    5    0
  scan_ret_in          north  931    6    0
  scan_ret_out         south  931    6    0
  row_id               north  931   10    0
}
set positions 943

# Pins alternate between the two upright layers, and each keeps a free track beside it on
# its own layer, so one position takes one track pitch.
set pin_layers {Metal2 Metal4}
set track_pitch 0.48
set pin_pitch [expr {2 * $track_pitch / [llength $pin_layers]}]
set pin_depth 1.00
set pin_size [list 0.20 $pin_depth]

# clk sits at the centre of the north edge, in a gap of clock_clear tracks on each side
set clock_clear 12
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set centre [expr {round([ord::dbu_to_microns [$die xMax]] / 2 / $track_pitch) * $track_pitch}]
set half [expr {$positions / 2}]
proc position_x {position} {
  if {$position < $::half} {
    return [expr {$::centre - ($::clock_clear + $::half - $position) * $::pin_pitch}]
  }
  return [expr {$::centre + ($::clock_clear + 1 + $position - $::half) * $::pin_pitch}]
}
set window_start [position_x 0]
set window_end [position_x [expr {$positions - 1}]]

set table {}
foreach {port edge group field width} $pin_table {
  dict set table $port [list $edge $group $field $width]
}

set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {$name eq "clk"} continue
  if {![regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> port bit]} {
    error "pin window: can't read the port name $name"
  }
  if {$bit eq ""} { set bit 0 }
  if {![dict exists $table $port]} {
    error "pin window: no position for port $port"
  }
  lassign [dict get $table $port] edge group field width
  if {$width > 0} {
    set position [expr {$group + 4 * ($field + $bit % $width) + $bit / $width}]
  } else {
    set position [expr {$group + $field + $bit}]
  }
  if {[dict exists $placed $edge,$position]} {
    error "pin window: $name and [dict get $placed $edge,$position] share position $position"
  }
  dict set placed $edge,$position $name
  set y [expr {$edge eq "north" ? $die_top - $pin_depth / 2 : $pin_depth / 2}]
  place_pin -pin_name $name -layer [lindex $pin_layers [expr {$position % 2}]] \
    -location [list [position_x $position] $y] -pin_size $pin_size -force_to_die_boundary
}
place_pin -pin_name clk -layer Metal4 -location [list $centre [expr {$die_top - $pin_depth / 2}]] \
  -pin_size $pin_size -force_to_die_boundary

puts [format "Pin window %.2f to %.2f um (%.2f um wide), %d pins, clk at %.2f um" \
  $window_start $window_end [expr {$window_end - $window_start}] [expr {[dict size $placed] + 1}] $centre]

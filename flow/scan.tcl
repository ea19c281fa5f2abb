# Scan chains of the row partition, stitched by location

source flow/kit.tcl
read_checkpoint $::env(IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]

# The feedthrough buffers are named after their ports, brackets and all. A SPEF reader takes
# those brackets for a bus index and leaves the buffers' nets without parasitics, so they
# are escaped here as in the netlist's own names.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\[" $name] >= 0 && [string first "\\" $name] < 0} {
    $inst rename [string map {"[" "\\[" "]" "\\]"} $name]
  }
}

# The reset register stays out of the chains and loads its own constant 1 while shifting, so
# the row's reset is released in every capture cycle whatever was shifted. Its output is
# already forced inactive by scan_en during the shift itself.
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  if {[string match reset_release* [$inst getName]]} {
    $scan_data connect [[$inst findITerm D] getNet]
    puts "[$inst getName] is left out of the chains, SCD on [[[$inst findITerm D] getNet] getName]"
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$x + [[$inst getMaster] getWidth] / 2}] $y $inst]
}

# Chain i takes the i-th quarter of the flip-flops from the west, so chain lengths differ by
# one at most. Within its strip a chain runs north in bands of band_rows rows and crosses
# each band in turn, starting on the side nearer the centre, where the scan pins are.
set chains 4
set band_rows 8
set band_height [expr {$band_rows * $row_height}]
set total [llength $flops]
set by_x [lsort -integer -index 0 $flops]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set order_file [open $::env(CHAINS) w]
puts $order_file "# chain position instance, as named in the netlist (position 0 is next to scan_in)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set west_of_centre [expr {[lindex $strip end 0] < $centre}]

  set bands {}
  foreach flop $strip {
    dict lappend bands [expr {([lindex $flop 1] - [$core yMin]) / $band_height}] $flop
  }
  set ordered {}
  set westward $west_of_centre
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 0 [dict get $bands $band]]
    if {$westward} { set members [lreverse $members] }
    lappend ordered {*}$members
    set westward [expr {!$westward}]
  }

  # scan_in gets a buffer at its pin, which drives the first flip-flop
  set input [$block findBTerm "scan_in\[$chain\]"]
  lassign [$input getFirstPinLocation] found pin_x pin_y
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm X] connect $previous
  $buffer setLocation $pin_x [$core yMin]
  $buffer setPlacementStatus PLACED

  set position 0
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
    puts $order_file "$chain $position [string map {"\\" ""} [$inst getName]]"
    incr position
  }

  # scan_out was tied low in the netlist. The tie goes, and a buffer at the pin takes its place.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_port getNet]
  $output_port disconnect
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  lassign [$output_port getFirstPinLocation] found pin_x pin_y

  # The chain can end a millimetre from its pin, and the last flip-flop then drives the whole
  # wire. A buffer beside it drives the wire instead.
  set last [lindex $ordered end 2]
  set driver [odb::dbInst_create $block $port_buffer "scan_out_driver_$chain"]
  set driven [odb::dbNet_create $block "scan_out_driven_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $driven
  set previous $driven
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set output_net [odb::dbNet_create $block "scan_out_$chain"]
  $output_port connect $output_net
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
  $buffer setLocation $pin_x [expr {[$core yMax] - $row_height}]
  $buffer setPlacementStatus PLACED

  puts "chain $chain: $position flip-flops, [format %.0f [ord::dbu_to_microns [lindex $strip 0 0]]] to [format %.0f [ord::dbu_to_microns [lindex $strip end 0]]] um, [dict size $bands] bands"
}
close $order_file

# the port buffers need legal places
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT)

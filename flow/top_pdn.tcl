# Top level power grid

source flow/top_kit.tcl
read_db $::env(IN)

# The banks' periphery and array supplies both come from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set centre [expr {[ord::dbu_to_microns [$die xMax]] / 2}]

# TopMetal1 straps repeat the partitions' own pattern, VDD and VSS pairs symmetric about the
# centre, so that the clock lane under the trunk stays clear over the whole height.
set strap_width 2.20
set strap_spacing 2.00
set strap_pitch [expr {24 * 3.28}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set first_power [expr {$centre + $strap_pitch / 2 - $pair_width / 2 + $strap_width / 2}]
set strap_offset [expr {fmod($first_power - $core_left, $strap_pitch)}]

# TopMetal2 carries power only, in VDD and VSS pairs across the whole core. It feeds the
# TopMetal1 straps and the partitions' TopMetal1 supply pins. Four pairs fall on each
# partition, starting 20 um inside it, so that none ends on a partition's edge.
set south_partition [[$block findInst u_row3] getBBox]
set next_partition [[$block findInst u_row2] getBBox]
set top_width 4.00
set top_spacing 4.00
set top_pitch [expr {[ord::dbu_to_microns [expr {[$next_partition yMin] - [$south_partition yMin]}]] / 4}]
set top_offset [expr {fmod([ord::dbu_to_microns [$south_partition yMin]] + 20.0 - $core_bottom, $top_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Banks: Metal5 straps across each bank reach its upright Metal4 supply pins (VDD! at the
# periphery, VDDARRAY! over the array, VSS! along the whole height), and TopMetal1 above.
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 1.60 -spacing 1.60 -pitch 9.60 -offset 2.00 \
  -starts_with POWER
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 supply pins meet the top's TopMetal2 straps.
define_pdn_grid -name partitions -macro -cells spb_row
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# The top's TopMetal1 straps line up with the partitions' own and stop at each partition, so
# without more the grid falls into pieces (the south band, each channel, the bank field) that
# meet only through the partitions' metal. Every piece reaches a TopMetal2 pin, but
# check_power_grid follows one connected piece from one start and fails the rest (PSM-0069).
# Each strap is therefore carried across the partition on top of the partition's own strap
# of the same net, which makes it one piece from the south band to the north edge.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spb_row"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set bridges 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
  }
  set swire [lindex [$net getSWires] 0]
  dict for {span spans_y} $pieces {
    lassign $span x1 x2
    set spans_y [lsort -integer -index 0 $spans_y]
    foreach lower [lrange $spans_y 0 end-1] upper [lrange $spans_y 1 end] {
      set y1 [lindex $lower 1]
      set y2 [lindex $upper 0]
      foreach box $partition_boxes {
        if {[$box yMin] > $y1 && [$box yMax] < $y2} {
          odb::dbSBox_create $swire $top_metal1 $x1 $y1 $x2 $y2 STRIPE
          incr bridges
        }
      }
    }
  }
}
puts "TopMetal1 straps carried across the partitions: $bridges"

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

check_clock_lane $block $centre

write_db $::env(OUT)

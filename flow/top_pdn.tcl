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

# clock lane check
set lane_left [expr {$centre - $clock_lane_width / 2}]
set lane_right [expr {$centre + $clock_lane_width / 2}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set left [ord::dbu_to_microns [$box xMin]]
      set right [ord::dbu_to_microns [$box xMax]]
      if {$left < $lane_right && $right > $lane_left} {
        error "power grid: a $net_name strap at $left to $right um lies in the clock lane ($lane_left to $lane_right um)"
      }
    }
  }
}
puts [format "Clock lane %.2f to %.2f um is clear of TopMetal1" $lane_left $lane_right]

write_db $::env(OUT)

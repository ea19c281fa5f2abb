# Row partition power grid

source flow/kit.tcl
source flow/plan.tcl
read_db $::env(IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Straps come in VDD and VSS pairs on TopMetal1, which also carries the supply pins, at a
# pitch of 24 TopMetal1 tracks. The pairs are placed symmetrically about the centre, so that
# the clock lane under the top's trunk falls in the middle of one gap between pairs.
set strap_width 2.20
set strap_spacing 2.00
set strap_pitch [expr {24 * 3.28}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set centre [expr {round([ord::dbu_to_microns [[$block getDieArea] xMax]] / 2 / 0.48) * 0.48}]
set first_power [expr {$centre + $strap_pitch / 2 - $pair_width / 2 + $strap_width / 2}]
set strap_offset [expr {fmod($first_power - $core_left, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER

# Stacked vias join the rails to the straps. They leave only small pads on Metal2 to Metal5
# under each strap, so Metal5 stays free over the partition for the top's own wiring.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

check_clock_lane $block $centre

write_db $::env(OUT)

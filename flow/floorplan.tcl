# Row partition floorplan

source flow/kit.tcl
source flow/plan.tcl

read_netlist $::env(NETLIST) $::env(DESIGN)
set block [ord::get_db_block]
replace_scan_cells [[$block findBTerm scan_en] getNet]
split_ties

# core from the measured cell area
set site_width 0.48
set row_height 3.78
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set die_width [expr {floor($top_core_width / $site_width) * $site_width}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_width [expr {$die_width - 2 * $margin_x}]
set rows [expr {int(ceil($cell_area * $row_placement_growth / $row_utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Cell area %.0f um2 at %.0f%%: core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  $cell_area [expr {100 * $row_utilization}] $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

make_cell_tracks

source flow/pins.tcl

write_db $::env(OUT)

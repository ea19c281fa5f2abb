# Row partition floorplan

source flow/kit.tcl
source flow/plan.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set_wire_models
set_dont_use $dont_use_cells
read_sdc $::env(SDC)

# ABC's buffers go now, and repair puts back only what the placed wires need.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
puts "Removed [expr {$buffers_before - $buffers_after}] of $buffers_before buffers from synthesis"

# IHP's scan_replace crashes once the power grid is in, so the scan flip-flops are swapped in here.
# Every scan enable joins scan_en now. The scan data pins stay open until the chains are
# stitched after placement.
scan_replace
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}

# one tie cell for each load, placed later beside it
set cell_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 2 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 $cell_library/sg13g2_tiehi/L_HI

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

# Tracks follow the cells' grid of 0.48 um across and 0.42 um along on Metal1 to Metal5, and
# the kit's own pitches above. The tech LEF's defaults miss the cell pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pins.tcl

write_db $::env(OUT)

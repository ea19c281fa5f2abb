# Top level floorplan: outline, partitions, banks, pins, and the registers that belong to them

source flow/top_kit.tcl

read_netlist $::env(NETLIST) $::env(DESIGN)

# The top's scan enable comes back out of u_row0, where the chains enter the top.
set block [ord::get_db_block]
replace_scan_cells [[[$block findInst u_row0] findITerm scan_en_thru] getNet]
split_ties

# measured areas
set cell_area 0.0
set bank_area 0.0
set banks {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "spb_row"} {
    lappend partitions $inst
    set partition_width [ord::dbu_to_microns [$master getWidth]]
    set partition_height [ord::dbu_to_microns [$master getHeight]]
  } elseif {[$master isBlock]} {
    lappend banks $inst
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $partitions] != 4 || [llength $banks] != 16} {
  error "floorplan: found [llength $partitions] partitions and [llength $banks] banks"
}

# The core holds the four partitions at their outlines, and the top's cells and banks at the
# top's utilization over the rest. A core of W by 2.3 W must hold that, and the partitions are
# as wide as the core, so W is the partition's width from flow/plan.tcl.
set top_utilization 0.52
set aspect 2.3
set required_area [expr {4 * $partition_width * $partition_height + ($cell_area + $bank_area) / $top_utilization}]
set required_width [expr {sqrt($required_area / $aspect)}]
puts [format "Cells %.0f um2, banks %.0f um2, partitions 4 x %.2f x %.2f um: core of at least %.0f um2, W %.2f um" \
  $cell_area $bank_area $partition_width $partition_height $required_area $required_width]
if {$partition_width < $required_width} {
  error [format "floorplan: the partition is %.2f um wide, the core needs %.2f um (top_core_width in flow/plan.tcl)" \
    $partition_width $required_width]
}

# The die is 1:2.3 exactly. The core is as wide as a partition, one row above the die's south
# edge (rows start on the row grid), and as tall as the whole rows that leave at least one
# row of margin at the north edge.
set site_width 0.48
set row_height 3.78
set grid 0.005
set core_width $partition_width
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {round($aspect * $die_width / $grid) * $grid}]
set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "Die %.2f x %.2f um (1:%.4f), core %.2f x %.2f um (%d rows, %.0f um2)" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height $rows \
  [expr {$core_width * $core_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_cell_tracks

source flow/top_macros.tcl
source flow/top_pins.tcl
source flow/top_registers.tcl

write_db $::env(OUT)

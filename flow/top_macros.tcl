# Partitions and banks of the top, their keep-outs, and the sizes of the bank channels

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc to_rows {length} {
  return [expr {int(ceil($length / $::row_height - 1e-6))}]
}

proc fix_macro {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Keep-outs are whole rows, one at each edge of a partition and of a bank. At a pin edge it
# keeps cells clear of the pins, and two of them close the gap between banks placed back to
# back. Beside a bank, on the spine side, it is ten sites.
set halo_y $row_height
set halo_x [expr {10 * $site_width}]

# Partitions from the south, above a band for the scan pin buffers and the tie cells of
# u_row3's unused point inputs
set channel_rows [expr {int(floor($channel_width / $row_height))}]
set channel [expr {$channel_rows * $row_height}]
set south_rows 4
set y [expr {$core_bottom + $south_rows * $row_height}]
foreach row {3 2 1 0} {
  fix_macro [$block findInst u_row$row] $core_left $y R0
  set y [expr {$y + $partition_height + $channel}]
}
set partition_top [expr {$y - $channel}]
puts [format "Partitions %.2f x %.2f um from y %.2f, channels %.2f um (%d rows)" \
  $partition_width $partition_height [expr {$core_bottom + $south_rows * $row_height}] $channel $channel_rows]

# Cells beside a bank: those whose every load is this bank (its write register and input
# muxes), and the registers that only its read data loads. They sit in the channel that the
# bank's pins face.
proc bank_cells {bank} {
  set sram [get_cells [$bank getName]]
  set name [get_full_name $sram]
  set cells {}
  foreach cell [get_fanin -flat -only_cells -to [get_pins -of_objects $sram -filter "direction == input"]] {
    if {[get_full_name $cell] eq $name} continue
    set loads [get_fanout -flat -only_cells -endpoints_only -from [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength $loads] == 1 && [get_full_name [lindex $loads 0]] eq $name} {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  foreach cell [get_fanout -flat -only_cells -endpoints_only -from [get_pins -of_objects $sram -filter "direction == output"]] {
    set sources [get_fanin -flat -only_cells -startpoints_only -to [get_pins -of_objects $cell -filter "name == D"]]
    if {[llength $sources] == 1 && [get_full_name [lindex $sources 0]] eq $name} {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  return [with_ties [by_name $cells]]
}

# database instances in order of name, since the timer's fanin and fanout lists change order
# from run to run and the channel placement's targets depend on the order
proc by_name {insts} {
  set named [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

# the cells and the tie cells that hold their unused inputs
proc with_ties {insts} {
  set ties {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend ties [$driver getInst]
        }
      }
    }
  }
  return [lsort -unique [concat $insts $ties]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# bank inputs driven by logic, the clock and the tied BIST port aside
proc bank_inputs {bank} {
  set count 0
  foreach iterm [$bank getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr count
      }
    }
  }
  return $count
}

# Bank channels are sized at the top's utilization for the cells of both banks and one hold
# delay cell on each bank input that logic drives.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {[ord::dbu_to_microns [$delay_master getWidth]] * [ord::dbu_to_microns [$delay_master getHeight]]}]
set channel_content 0.0
foreach bank $banks {
  set cells [bank_cells $bank]
  dict set channel_cells [$bank getName] $cells
  set area [expr {[cell_area $cells] + [bank_inputs $bank] * $delay_area}]
  set channel_content [expr {max($channel_content, 2 * $area)}]
}
set channel_core_rows [to_rows [expr {$channel_content / $top_utilization / $bank_width}]]
# Every net of a bank channel leaves it through its mouth at the spine, on Metal3 and Metal5.
# The track budget (check-track-budget) counts up to 398 nets at the mouth of a 17-row channel,
# against 267 usable tracks, about 15.7 a row. A band of 9 rows in the middle of each channel
# therefore holds no cells, only wires, which makes 26 rows and about 408 tracks.
set route_rows 9
set bank_channel_rows [expr {$channel_core_rows + 2 + $route_rows}]
puts [format "Bank channel: %.0f um2 for two banks, %d rows at %.0f%% and a halo row at each bank" \
  $channel_content $channel_core_rows [expr {100 * $top_utilization}]]

# Bank field above u_row0 and its channel. Each flank holds four pairs, the upper bank of a
# pair as drawn (pins at its south edge) and the lower one mirrored, so that both pin edges
# face the channel between them. Pairs stand back to back, two halo rows apart. Banks 0 to 7
# form the west flank from the north, and 8 to 15 the east flank.
set bank_rows [to_rows $bank_height]
set pair_rows [expr {2 * $bank_rows + $bank_channel_rows}]
set field_bottom [expr {$partition_top + $channel}]
set field_rows [expr {4 * $pair_rows + 3 * 2}]
set field_top [expr {$field_bottom + $field_rows * $row_height}]
foreach bank $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> column
  dict set bank_by_column $column $bank
}
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_bottom [expr {$field_top - (($pair + 1) * $pair_rows + $pair * 2) * $row_height}]
  set lower_y $pair_bottom
  set upper_y [expr {$pair_bottom + ($bank_rows + $bank_channel_rows) * $row_height}]
  # west flank flush with the core's edge, east flank mirrored about the spine
  fix_macro [dict get $bank_by_column [expr {2 * $pair}]] $core_left $upper_y R0
  fix_macro [dict get $bank_by_column [expr {2 * $pair + 1}]] $core_left $lower_y MX
  set east_x [expr {$core_right - $bank_width}]
  fix_macro [dict get $bank_by_column [expr {8 + 2 * $pair}]] $east_x $upper_y MY
  fix_macro [dict get $bank_by_column [expr {8 + 2 * $pair + 1}]] $east_x $lower_y R180
  dict set channels $pair [list [expr {$lower_y + $bank_height}] $upper_y]
  set band_bottom [expr {$lower_y + ($bank_rows + 1 + $channel_core_rows / 2) * $row_height}]
  dict set route_bands $pair [list $band_bottom [expr {$band_bottom + $route_rows * $row_height}]]
  foreach column [list [expr {2 * $pair}] [expr {8 + 2 * $pair}]] {
    dict set pin_edges $column $upper_y
  }
  foreach column [list [expr {2 * $pair + 1}] [expr {8 + 2 * $pair + 1}]] {
    dict set pin_edges $column [expr {$lower_y + $bank_height}]
  }
}
set spine_left [expr {$core_left + $bank_width}]
set spine_right [expr {$core_right - $bank_width}]
puts [format "Bank field %.2f to %.2f um (%.2f um), spine %.2f to %.2f um (%.2f um), north band %.2f um" \
  $field_bottom $field_top [expr {$field_top - $field_bottom}] $spine_left $spine_right \
  [expr {$spine_right - $spine_left}] [expr {$core_top - $field_top}]]

# orientation check: every signal pin of a bank lies on the edge that faces its channel
dict for {column bank} $bank_by_column {
  set edge [ord::microns_to_dbu [dict get $pin_edges $column]]
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_y - $edge) > [ord::microns_to_dbu 1.0]} {
      error "floorplan: [$bank getName] ([$bank getOrient]) has [[$iterm getMTerm] getName] away from its channel"
    }
  }
}

# rows under macros and their halos go
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The routing bands keep their rows in the spine only.
set site_dbu [ord::microns_to_dbu $site_width]
set spine_low [ord::microns_to_dbu $spine_left]
set spine_high [ord::microns_to_dbu $spine_right]
set band_rows 0
dict for {pair band} $route_bands {
  lassign $band low high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [ord::microns_to_dbu [expr {$low - 0.01}]] || [$box yMax] > [ord::microns_to_dbu [expr {$high + 0.01}]]} continue
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    lassign [$row getOrigin] x0 y0
    set start [expr {$x0 + (($spine_low - $x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set count [expr {($spine_high - $start) / $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y0 $orient HORIZONTAL $count $site_dbu
    incr band_rows
  }
}
puts "Bank channels: $band_rows rows of routing bands kept in the spine only"

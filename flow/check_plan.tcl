# Floorplan and scan targets of a placed level

source flow/kit.tcl
read_db $::env(IN)

set level $::env(DESIGN)
set block [ord::get_db_block]
set failures {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# port edges by name
if {$level eq "spb_row"} {
  set edge_rules {
    north {adc_in_* pt_out_* reg_in_* reg_rdata_out_* rst_n scan_out* scan_en_thru scan_ret_in* row_id* clk}
    south {adc_out_* pt_in_* reg_out_* reg_rdata_in_* rst_thru_n scan_in* scan_en scan_ret_out*}
  }
  # The 54% target counts the routed partition, and the clock tree, hold buffers and antenna
  # diodes still to come add about 5.4% to the placed cell area, so a placed partition is held
  # to 54% / 1.054.
  set utilization_target [expr {54.0 / 1.054}]
  set signal_top_layer Metal4
  set supply_layer TopMetal1
} else {
  set edge_rules {
    north {adc_* fit_* clk rst_n}
    west {sc_clk sc_rst_n cfg_*}
    south {scan_*}
  }
  set utilization_target 52.0
  set signal_top_layer TopMetal1
  set supply_layer TopMetal2
}
set utilization_tolerance 2.0

# Utilization: standard cells over the core, at the top over the core outside
# the partitions, with the banks counted as cells.
set core [$block getCoreArea]
set core_area [box_area $core]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[$master isBlock]} {
    if {[$master getName] eq "spb_row"} {
      set core_area [expr {$core_area - [box_area [$inst getBBox]]}]
      continue
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.1f%%)" $utilization $utilization_target]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend failures [format "utilization %.1f%% is more than %.0f points from %.1f%%" \
    $utilization $utilization_tolerance $utilization_target]
}

# pin sides and layers
set die [$block getDieArea]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set signal_limit [lsearch $layer_order $signal_top_layer]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set signal [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$signal in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          lappend failures "supply pin $name on $layer, not $supply_layer"
        }
        continue
      }
      if {[lsearch $layer_order $layer] > $signal_limit} {
        lappend failures "signal pin $name on $layer, above $signal_top_layer"
      }
      set edge ""
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      set wanted ""
      dict for {side patterns} $edge_rules {
        foreach pattern $patterns {
          if {[string match $pattern $name] && $wanted eq ""} { set wanted $side }
        }
      }
      if {$wanted eq ""} {
        lappend failures "pin $name has no edge in the pin specification"
      } elseif {$edge ne $wanted} {
        incr misplaced
        if {$misplaced <= 10} {
          lappend failures "pin $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, not $wanted"
        }
      }
    }
  }
}
if {$misplaced > 10} {
  lappend failures "[expr {$misplaced - 10}] more pins on the wrong edge"
}

# A partition's south pins lie exactly under the north pins of the one below.
if {$level eq "spb_row"} {
  set pairs {adc_out_data adc_in_data adc_out_strobe adc_in_strobe pt_in_data pt_out_data
             pt_in_valid pt_out_valid pt_in_done pt_out_done reg_out_valid reg_in_valid
             reg_out_we reg_in_we reg_out_addr reg_in_addr reg_out_wdata reg_in_wdata
             reg_rdata_in_valid reg_rdata_out_valid reg_rdata_in_data reg_rdata_out_data
             rst_thru_n rst_n scan_in scan_out scan_en scan_en_thru scan_ret_out scan_ret_in}
  set unaligned 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([a-z_]+)(\[\d+\])?$} $name -> bus bit]} continue
    if {![dict exists $pairs $bus]} continue
    set partner [$block findBTerm "[dict get $pairs $bus]$bit"]
    if {$partner eq "NULL"} continue
    set south [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set north [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
    if {[$south xMin] + [$south xMax] != [$north xMin] + [$north xMax]} {
      incr unaligned
    }
  }
  puts "south pins not under their north partner: $unaligned"
  if {$unaligned > 0} {
    lappend failures "$unaligned south pins do not lie under their north partner"
  }
}

# scan: every flip-flop a scan flip-flop on scan_en
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_*df*" $master]} continue
  if {[$inst findITerm SCE] eq "NULL"} {
    incr plain
    continue
  }
  incr scan
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL"} {
    incr loose
  }
}
puts "flip-flops: $scan scan, $plain plain, $loose with an open scan enable"
if {$plain > 0} { lappend failures "$plain flip-flops are not scan flip-flops" }
if {$loose > 0} { lappend failures "$loose scan enables are open" }

if {[llength $failures] > 0} {
  puts "plan check of $level failed:"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "plan check of $level passed"

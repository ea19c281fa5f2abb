# Spare cells for metal-only changes

set spare_cells {
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  nand_0 sg13g2_nand2_1
  nand_1 sg13g2_nand2_1
  nor_0 sg13g2_nor2_1
  nor_1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  mux sg13g2_mux2_1
  buffer sg13g2_buf_8
  delay sg13g2_dlygate4sd3_1
  diode_0 sg13g2_antennanp
  diode_1 sg13g2_antennanp
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
}

# The kit's tie cells allow a fanout of 8 and 300 fF at slow. A cluster's tie nets are short, so
# 20 fF is kept for the wire.
set spare_tie_fanout 8
set spare_tie_capacitance 0.28

# usage: spare_cluster NAME X_DBU Y_DBU CLOCK_NET SCAN_ENABLE_NET, returns the two flip-flops
proc spare_cluster {name x y clock scan_enable} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_y [lindex [$row getOrigin] 1]
  set y [expr {$row_y + round(double($y - $row_y) / $row_height) * $row_height}]

  # cells in rows from the point up, ties above them, left for legalization to settle
  set insts {}
  set flops {}
  set left $x
  set line 0
  foreach {role cell} $::spare_cells {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master "spare_${name}_$role"]
    if {$left - $x > [ord::microns_to_dbu 24]} {
      set left $x
      incr line
    }
    $inst setLocation $left [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [$master getWidth]}]
    lappend insts $inst
    if {[string match flop_* $role]} {
      lappend flops $inst
    }
  }

  # flip-flops on the clock and scan enable, held out of reset
  set high {}
  set low {}
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $scan_enable
    lappend high [$flop findITerm RESET_B]
    lappend low [$flop findITerm D]
  }

  # every other input low, outputs and SCD open
  foreach inst $insts {
    if {[lsearch -exact $flops $inst] >= 0} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low $iterm
      }
    }
  }

  set tie_y [expr {$y + ($line + 1) * $row_height}]
  spare_ties $block $name sg13g2_tielo L_LO low $low $x $tie_y
  spare_ties $block $name sg13g2_tiehi L_HI high $high [expr {$x + [ord::microns_to_dbu 12]}] $tie_y
  return $flops
}

# Tie cells for a list of inputs, each within the fanout and capacitance limits. The nets are
# named apart from the cells, since a Verilog netlist can't give a wire and a cell one name.
proc spare_ties {block name cell pin level loads x y} {
  set master [[ord::get_db] findMaster $cell]
  set kind [string range $cell 7 end]
  set count 0
  set net NULL
  foreach iterm $loads {
    set port [get_lib_pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    set load [get_property [lindex $port 0] capacitance]
    if {$net eq "NULL" || $fanout >= $::spare_tie_fanout || $capacitance + $load > $::spare_tie_capacitance} {
      set tie [odb::dbInst_create $block $master "spare_${name}_${kind}_$count"]
      set net [odb::dbNet_create $block "spare_${name}_${level}_$count"]
      [$tie findITerm $pin] connect $net
      $tie setLocation [expr {$x + $count * [$master getWidth]}] $y
      $tie setPlacementStatus PLACED
      set fanout 0
      set capacitance 0.0
      incr count
    }
    $iterm connect $net
    incr fanout
    set capacitance [expr {$capacitance + $load}]
  }
}

# The partition's clusters lie on a grid of about 150 um over the whole core. Each flip-flop
# takes the clock that most of the eight nearest flip-flops use, and the scan enable of the
# nearest one. Call before the legalization after global placement.
proc row_spares {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu 150]
  set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
  set rows [expr {max(1, round(double([$core dy]) / $pitch))}]

  set flops {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    set enable [$inst findITerm SCE]
    if {$clock eq "NULL" || $enable eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$clock getNet] [$enable getNet]]
  }

  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
      set nearest {}
      foreach flop $flops {
        lassign $flop flop_x flop_y
        lappend nearest [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] {*}[lrange $flop 2 3]]
      }
      set nearest [lrange [lsort -integer -index 0 $nearest] 0 7]
      set votes {}
      foreach flop $nearest {
        dict incr votes [[lindex $flop 1] getName]
      }
      set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      set scan_enable [lindex $nearest 0 2]
      spare_cluster "${row}_$column" $x $y [$block findNet $clock_name] $scan_enable
      puts [format "spare cluster %d_%d at %.1f %.1f um, clock %s" $row $column \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock_name]
    }
  }
}

# Spare cells keep their legal places, so no later placement or repair moves them.
proc hold_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "$count spare cells held in place"
}

# Clock groups of the top's sinks on clk, as the clock tree builds them and the scan chains keep them

# Port registers, as the floorplan finds them: the first registers behind the clk-domain
# inputs of the north edge and the last ones before its outputs.
proc port_registers {} {
  set north_inputs [get_ports {adc_* fit_req_valid fit_req_col* fit_req_index* fit_req_count fit_event_done}]
  set north_outputs [get_ports {fit_req_ready fit_rsp_* fit_event_ready}]
  set registers {}
  foreach cell [concat [get_fanout -flat -only_cells -endpoints_only -from $north_inputs] \
                  [get_fanin -flat -only_cells -startpoints_only -to $north_outputs]] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }
  return $registers
}

# Write registers beside the banks: flip-flops in the bank channels whose data does not come
# from a bank. Their data comes from the pairing unit in the spine over about 1 ns of wire,
# while the requests from them into the banks have about 1 ns to spare, so they take a late
# clock.
proc bank_write_register {inst field} {
  if {![beside_banks $inst $field] || [$inst findITerm D] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# The pairing unit's last stage and the records: the pair registers (charge, position and z of
# each column) and the record registers that take the tilt correction. The paths into them are
# the top's worst, each with 1 to 2 ns of wire and repeaters across the spine. The paths out
# of the group (the records into the banks' write registers) have over 2 ns to spare, and the
# pair registers feed the records inside it. The record registers' name is that of the top's
# bus, the others lie in u_pair.
proc pair_stage_register {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match {records\[*} $name] || [string match {u_pair.pair_charge\[*} $name]
                || [string match {u_pair.pair_pos\[*} $name] || [string match {u_pair.g_record\[*\].z\[*} $name]}]
}

proc spare_cell {inst} {
  return [string match spare_* [$inst getName]]
}

proc lockup_latch {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

# group of a register on clk without a gate
proc register_group {inst ports field} {
  set name [$inst getName]
  if {[dict exists $ports $inst]} {
    return clock_port_registers
  } elseif {[string match "u_pair.*tangent*" $name]} {
    return clock_tilt
  } elseif {[string match "u_pair.\[ab\]_select*" $name]} {
    return clock_selects
  } elseif {[pair_stage_register $inst]} {
    return clock_records
  } elseif {[bank_write_register $inst $field]} {
    return clock_bank_writes
  }
  return clock_registers
}

# Groups of the sinks on clk, each behind a head of its own. Returns a dictionary:
#   groups          group -> its pins on the clk net
#   members         instance -> group, for every register and latch, also behind a gate
#   partition_pins  partition -> its clk pin
#   gated_nets      the clock gates' outputs
# A spare flip-flop takes the group of the nearest register on clk without a gate, and a scan
# lock-up latch the group of the flip-flop that feeds it.
proc clock_groups {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set ports [port_registers]
  set field [bank_field]
  set groups {}
  set members {}
  set partition_pins {}
  set gated_nets {}
  set later {}
  set port_gates 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "spb_row"} {
      dict set partition_pins [$inst getName] $iterm
      continue
    }
    if {[$master isBlock]} {
      dict lappend groups clock_banks $iterm
      dict set members $inst clock_banks
      continue
    }
    if {[$inst findITerm GCLK] eq "NULL"} {
      if {[spare_cell $inst] || [lockup_latch $inst]} {
        lappend later $iterm
        continue
      }
      set group [register_group $inst $ports $field]
      dict lappend groups $group $iterm
      dict set members $inst $group
      continue
    }

    # A gate belongs to the ports when every register behind it is a port register, lock-up
    # latches aside. The registers behind a gate count for the gate's group when the means are
    # taken.
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets $gated
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    set others 0
    foreach load $loads {
      if {![dict exists $ports $load] && ![lockup_latch $load]} {
        incr others
      }
    }
    if {$others == 0} {
      set group "clock_port_gate_$port_gates"
      incr port_gates
    } else {
      set group clock_gates
    }
    dict lappend groups $group $iterm
    foreach load $loads {
      dict set members $load $group
    }
  }

  # spare flip-flops, then lock-up latches, once their neighbours have a group
  set registers {}
  dict for {inst group} $members {
    if {[string match clock_port_gate_* $group] || $group in {clock_gates clock_banks}} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $group]
  }
  set later [lsort -command {apply {{a b} {
    expr {[lockup_latch [$a getInst]] - [lockup_latch [$b getInst]]}
  }}} $later]
  foreach iterm $later {
    set inst [$iterm getInst]
    if {[lockup_latch $inst]} {
      set group ""
      foreach pin [[[$inst findITerm D] getNet] getITerms] {
        if {[$pin isOutputSignal] && [dict exists $members [$pin getInst]]} {
          set group [dict get $members [$pin getInst]]
        }
      }
      if {$group eq ""} {
        error "clock groups: lock-up latch [$inst getName] is not fed by a register on clk"
      }
    } else {
      lassign [$inst getLocation] x y
      set best ""
      foreach register $registers {
        lassign $register register_x register_y register_group
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set group $register_group
        }
      }
    }
    dict lappend groups $group $iterm
    dict set members $inst $group
  }

  return [dict create groups $groups members $members partition_pins $partition_pins gated_nets $gated_nets]
}

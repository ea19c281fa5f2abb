# Both levels' final netlists as one design, shared by flat timing and the bus plan's slack

# Reads the kit's and the banks' Liberty of the corner, both netlists, the joined SPEF when
# there is one and the constraints, with propagated clocks on parasitics. Every input is
# looked for first, so that a missing one stops the run before anything is read.
proc load_flat_design {corner row_netlist top_netlist sdc spef extra} {
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set sram RM_IHPSG13_1P_256x32_c2_bm_bist
  switch $corner {
    slow {
      set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      set sram_lib $kit_dir/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    }
    fast {
      set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      set sram_lib $kit_dir/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
    }
    default {
      error "no corner named $corner"
    }
  }

  set missing {}
  foreach file [concat [list $row_netlist $top_netlist $sdc $cell_lib $sram_lib] $extra \
                  [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    error "missing [join $missing {, }]"
  }

  read_liberty $cell_lib
  read_liberty $sram_lib
  read_verilog $row_netlist
  read_verilog $top_netlist
  link_design spb_top

  # The SPEF holds both levels, joined at the partition ports. Read per instance with -path,
  # the partition side of every port net was left out of the delays.
  if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
  }
  uplevel #0 [list source $sdc]
  if {$spef ne ""} {
    set_propagated_clock [all_clocks]
  }
}

# drivers that the loaded SPEF leaves without parasitics

# Returns {announced dangling missing}, where missing lists the drivers with a net and no
# parasitics. The clock tree's dummy loads (clkload*) have no net on their output, so they
# have nothing to annotate and count as dangling. A report that cannot be read is an error.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set announced 0
  set counted 0
  set listed {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr announced $count
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend listed $name
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the parasitic annotation report: $line"
    }
  }
  if {$counted != 2 || [llength $listed] != $announced} {
    error "the parasitic annotation report could not be read"
  }

  set dangling 0
  set missing {}
  foreach name $listed {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "unannotated driver $name is not a pin of the flat netlist"
    }
    if {[$pin net] eq "NULL"} {
      incr dangling
    } else {
      lappend missing $name
    }
  }
  return [list $announced $dangling $missing]
}

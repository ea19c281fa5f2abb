# Hand-off views from a level's final database, one view a session

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram
set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set view $::env(VIEW)
set srams [expr {$design eq "spb_top" ? $::env(SRAM) : ""}]

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}

proc read_corner_views {corner {scene ""}} {
  global cell_dir sram_dir srams design corners
  lassign [dict get $corners $corner] cell_liberty sram_suffix
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $cell_dir/lib/$cell_liberty
  foreach macro $srams {
    read_liberty {*}$option $sram_dir/lib/${macro}_$sram_suffix.lib
  }
  if {$design eq "spb_top"} {
    read_liberty {*}$option $::env(ROW_VIEWS)/spb_row_$corner.lib
  }
}

# Abstract. Metal1 to TopMetal1 are obstructed over the whole core, since the routed top leaves
# no signal track there. Between core and die only the wires themselves are obstructed, so the
# pins stay open, and TopMetal2 keeps only its straps, so power can pass between them.
if {$view eq "lef"} {
  read_db $::env(IN)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $::env(OUT)
  puts "Wrote the abstract of $design from [file tail $::env(IN)]"
  exit
}

# Constraints of one mode, with the port budgets resolved against this layout's clock
# arrival at slow and fast, written out so that integration needs none of our Tcl.
if {$view in {func shift}} {
  define_corners slow fast
  read_corner_views slow slow
  read_corner_views fast fast
  read_db $::env(IN)
  foreach scene {slow fast} {
    read_spef -corner $scene [dict get $::env(SPEF_FILES) $scene]
  }

  # The arrival helper propagates every clock once the tree is built, as sign-off does.
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc -no_timestamp -digits 4 $::env(OUT)
  puts "Wrote the $view constraints of $design from [file tail $::env(SDC)]"
  exit
}

# Timing model. With several corners loaded, every model gets the slow corner's
# clock-to-output, so each session reads its own corner alone.
read_corner_views $view
read_db $::env(IN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
report_clock_latency -digits 3
write_timing_model -library_name ${design}_$view -cell_name $design $::env(OUT)
puts "Wrote the $view model of $design from [file tail $::env(IN)]"

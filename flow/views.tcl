# Abstract, timing model and parasitics of the routed row partition, one corner a session

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set_thread_count $::env(THREADS)
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef

# With several corners loaded, every model gets the slow corner's clock-to-output, which
# hides hold misses at the top. So each session reads its own corner alone.
set view $::env(VIEW)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib 1.12}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib 1.0}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib 0.88}
}
if {$view ne "lef"} {
  lassign [dict get $corners $view] liberty scale
  read_liberty $cell_dir/lib/$liberty
}
read_db $::env(IN)
set block [ord::get_db_block]

# Abstract. Metal1 to Metal4 are obstructed over the whole core, since the routed partition
# leaves no track there that the top could use. Metal5 keeps only the via pads under the
# straps, so the top can route over the partition.
if {$view eq "lef"} {
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $::env(OUT)
  exit
}

# Parasitics of this corner, for the model and for flat timing at the top. The kit's reference
# rules are nominal, so the slow and fast corners scale their capacitance by 1.12 and 0.88, the
# spread of the kit's other rule sets.
define_process_corner -ext_model_index 0 $view
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
set handle [open $::env(SPEF)]
set parasitics [regsub {\*C_UNIT 1 PF} [read $handle] "*C_UNIT $scale PF"]
close $handle
set handle [open $::env(SPEF) w]
puts -nonewline $handle $parasitics
close $handle
read_spef $::env(SPEF)

read_sdc $::env(SDC)
report_clock_latency -digits 3
write_timing_model -library_name spb_row_$view -cell_name spb_row $::env(OUT)
puts "Wrote the $view model of [$block getName] from [file tail $::env(IN)]"

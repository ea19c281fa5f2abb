# Provisional views of the placed row partition: its abstract, or its timing model at one corner

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set_thread_count $::env(THREADS)
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef

# Each model is written in a session with its own corner alone. With several corners loaded,
# every model gets the slow corner's clock-to-output, which hides hold misses at the top.
set view $::env(VIEW)
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {$view ne "lef"} {
  read_liberty $cell_dir/lib/sg13g2_stdcell_[dict get $corners $view].lib
}
read_db $::env(IN)
set block [ord::get_db_block]

# abstract
if {$view eq "lef"} {
  # The placed partition has no signal wires yet, but the routed one will fill Metal2 to
  # Metal4 over its whole core. Those layers are obstructed now, so that the top never
  # plans a route across them.
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $::env(OUT)
  exit
}

# wire models of the flow (flow/kit.tcl loads both corners, so only these lines are taken)
set handle [open flow/kit.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_wire_rc } $line]} {
    eval [string trim $line]
  }
}
close $handle

# The clock port gets no driving cell, because write_timing_model would count that cell's
# delay into every arc. The top's own driver of clk is timed at the top.
create_clock -name clk -period [expr {$::env(CLOCK_PERIOD_PS) / 1000.0}] [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

estimate_parasitics -placement
write_timing_model -library_name spb_row_$view -cell_name spb_row $::env(OUT)

# The placed partition has no clock tree yet. Its gated sample clock drives the input
# register bare and reads as 2.4 ns of insertion in the model's clock tree path, which the
# top, with ideal clocks, takes off every output arc. The clock tree path groups are
# therefore left out of these provisional models; the routed partition's views carry its tree.
set handle [open $::env(OUT)]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set handle [open $::env(OUT) w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "Wrote the $view model of [$block getName] from [file tail $::env(IN)]"

# Cells and area of each RTL module of spb_top, run as yosys -c checks/top_size.tcl

yosys -import

set out $::env(OUT)
set files $::env(RTL)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $out

# partition and banks as black boxes, as in flow/synth.tcl
read_liberty -lib $cell_lib
read_liberty -lib $kit_dir/sg13g2_sram/lib/$::env(SRAMS)_slow_1p08V_125C.lib
read_slang -j $::env(THREADS) --top spb_row {*}$files
blackbox spb_row
set files [lsearch -all -inline -not -glob $files */spb_row.sv]

# Each instance becomes a module of its own, named after its path (spb_pair$spb_top.u_pair).
read_slang -j $::env(THREADS) --keep-hierarchy --top spb_top {*}$files
hierarchy -check -top spb_top
yosys proc

# the steps of flow/synth.tcl, without -flatten
memory_map {m:*} {m:$*} %d
setattr -set keep 1 t:$*dff*
synth -top spb_top -run :fine
synth -top spb_top -run fine:check -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
setattr -unset keep t:sg13g2_*df* w:* a:keep %i {%ci1:+[Q]} %d
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 10.0"
close $handle
set abc_script $out/abc_area.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9 -D $::env(CLOCK_PERIOD_PS)\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1
              sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp} {
  lappend dont_use -dont_use $cell
}
abc -liberty $cell_lib {*}$dont_use -script $abc_script -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -q -o $out/top_size.json stat -json -liberty $cell_lib

# A module's area in the statistics includes its submodules, so each row is summed here from
# its own cells and the Liberty areas.
set handle [open $cell_lib]
set cell_area {}
foreach {match cell area} [regexp -all -inline {cell \((\w+)\) \{\s*area : ([0-9.]+);} [read $handle]] {
  dict set cell_area $cell $area
}
close $handle

# one row per RTL module, with the number of its instances and their own standard cells
set modules {}
set module ""
set handle [open $out/top_size.json]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*"\\\\([^"$]+)[^"]*": \{$} $line -> module]} {
    if {![dict exists $modules $module]} {
      dict set modules $module {copies 0 cells 0 flops 0 buffers 0 area 0.0}
    }
    dict with modules $module { incr copies }
  } elseif {[regexp {^\s*"design": \{$} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*"(sg13g2_\w+)":\s*(\d+)} $line -> cell count]} {
    dict with modules $module {
      incr cells $count
      set area [expr {$area + $count * [dict get $cell_area $cell]}]
      if {[string match sg13g2_*df* $cell]} { incr flops $count }
      if {[string match sg13g2_buf_* $cell]} { incr buffers $count }
    }
  }
}
close $handle
foreach module {spb_top spb_pair spb_fit_port} {
  if {![dict exists $modules $module]} {
    error "top size: no statistics for $module in $out/top_size.json"
  }
}

set handle [open $out/top_size.txt w]
puts $handle [format "%-18s %7s %8s %11s %8s %12s" module copies cells flip-flops buffers "area (um2)"]
set total {0 0 0 0.0}
foreach module [lsort [dict keys $modules]] {
  dict with modules $module {
    puts $handle [format "%-18s %7d %8d %11d %8d %12.1f" $module $copies $cells $flops $buffers $area]
    set total [lmap sum $total figure [list $cells $flops $buffers $area] {expr {$sum + $figure}}]
  }
}
puts $handle [format "%-18s %7s %8d %11d %8d %12.1f" all "" {*}$total]
close $handle

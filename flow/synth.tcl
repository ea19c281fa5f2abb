# Synthesis of one level to the SG13G2 cells, run as yosys -c flow/synth.tcl

yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
set files $::env(RTL)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $out

# kit cells and SRAMs as black boxes
read_liberty -lib $cell_lib
foreach macro $::env(SRAMS) {
  read_liberty -lib $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# A hardened level is elaborated alone for its ports and then emptied.
# Its own file is left out of the parent, whose elaboration would otherwise redefine it.
foreach module $::env(BLACKBOXES) {
  read_slang -j $::env(THREADS) --top $module {*}$files
  blackbox $module
  set files [lsearch -all -inline -not -glob $files */$module.sv]
}

set parameters {}
foreach assignment $::env(PARAMS) {
  lappend parameters -G $assignment
}
read_slang -j $::env(THREADS) --top $top {*}$parameters {*}$files
hierarchy -check -top $top

yosys proc

# The RTL's arrays become flip-flops before generic synthesis. As memories, memory_share and
# opt_mem_widen would pack their words into wider ones, and the flip-flops would lose the
# element names. ROMs from case statements have internal names and stay memories.
memory_map {m:*} {m:$*} %d

# Every flip-flop is kept until cell mapping, since opt_merge would otherwise fold registers
# with the same next state into one (the copies beside each bank, or a (* keep *) copy), and
# the comparison with the RTL matches registers by name.
setattr -set keep 1 t:$*dff*

# generic synthesis
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc
opt -purge

# Flip-flops take the names of the registers they hold, so that equivalence and
# crossing checks can match them bit for bit.
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2

# opt_merge leaves mapped cells alone, so the keep is lifted here and opt removes the
# flip-flops that nothing reads. Those of a (* keep *) register stay kept.
setattr -unset keep t:sg13g2_*df* w:* a:keep %i {%ci1:+[Q]} %d
opt

# Area-oriented mapping at the main clock. The delay target goes into the script itself,
# because abc's -D does not reach a custom script, and without it every path is mapped for
# the depth of the deepest one.
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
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

# port-to-port wires (the feedthroughs) need a cell to carry them
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell and area counts, with the buffers that ABC added counted apart
tee -q -o $out/stat_all.txt stat -liberty $cell_lib
tee -q -o $out/stat_buffers.txt stat -liberty $cell_lib t:sg13g2_buf_*
tee -q -o $out/stat_registers.txt stat -liberty $cell_lib t:sg13g2_df* t:sg13g2_sdf* %u

proc read_stat {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set cells 0
  set area 0.0
  regexp -line {^\s*(\d+)\s+\S+\s+cells$} $text -> cells
  regexp {Chip area for (?:top )?module[^:]*:\s+([0-9.]+)} $text -> area
  return [list $cells $area]
}
lassign [read_stat $out/stat_all.txt] all_cells all_area
lassign [read_stat $out/stat_buffers.txt] buffer_cells buffer_area
lassign [read_stat $out/stat_registers.txt] register_cells register_area
set handle [open $out/synth_report.txt w]
puts $handle "Synthesis of $top ($::env(PARAMS))"
puts $handle [format "%-26s %8s %14s" "" cells "area (um2)"]
puts $handle [format "%-26s %8d %14.1f" "all cells" $all_cells $all_area]
puts $handle [format "%-26s %8d %14.1f" "buffers" $buffer_cells $buffer_area]
puts $handle [format "%-26s %8d %14.1f" "without buffers" [expr {$all_cells - $buffer_cells}] [expr {$all_area - $buffer_area}]]
puts $handle [format "%-26s %8d %14.1f" "flip-flops" $register_cells $register_area]
set black_boxes [concat $::env(BLACKBOXES) $::env(SRAMS)]
puts $handle "Black boxes: [expr {[llength $black_boxes] ? $black_boxes : "none"}]"
close $handle

# Database of the tie load bad input, from the DEF beside this script

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_def [file rootname [info script]].def
write_db $::env(OUT)

# Top level views: the kit and the SRAMs, and the row partition's abstract and timing models

source flow/kit.tcl
source flow/plan.tcl

read_lef $::env(ROW_VIEWS)/spb_row.lef
read_liberty -corner slow $::env(ROW_VIEWS)/spb_row_slow.lib
read_liberty -corner fast $::env(ROW_VIEWS)/spb_row_fast.lib

# A checkpoint as flow/kit.tcl reads it. The scan enable that the partitions hand on is
# left free like scan_en, so that its nets are buffered and shift paths get hold repair.
proc read_top_checkpoint {odb} {
  read_checkpoint $odb
  unset_case_analysis [get_pins u_row*/scan_en_thru]
  set_false_path -setup -through [get_pins u_row*/scan_en_thru]
}

# IHP SG13G2 views, corners and wire models for the OpenROAD stages

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram

set_thread_count $::env(THREADS)

set srams [expr {[info exists ::env(SRAMS)] ? $::env(SRAMS) : ""}]
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach macro $srams {
  read_lef $sram_dir/lef/$macro.lef
}

# setup is closed at slow, hold at slow and fast
define_corners slow fast
read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $srams {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

proc set_wire_models {} {
  # Per-layer RC as correlated for this kit in OpenROAD-flow-scripts (IHP platform, setRC.tcl).
  # Metal1 carries a token capacitance because its fitted value came out negative.
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# cells that repair and placement must leave alone
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Signals stay at or below the level's top layer (Metal4 in a partition). Metal2 is derated
# hardest because the cell pins crowd it, which keeps detailed routing short.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4-$::env(TOP_LAYER) 0.15
}

proc read_checkpoint {odb} {
  read_db $odb
  set_wire_models
  set_routing_resources
  set_dont_use $::dont_use_cells
  read_sdc $::env(SDC)

  # The flow leaves scan_en free, so that its net is buffered and the shift paths get hold
  # repair. Sign-off holds it constant in both modes and never times its own setup, so the
  # flow doesn't close that at the main clock either.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

source flow/procs.tcl

#!/bin/bash
# Usage: VIEW=final|estimate ROW_NETLIST=... ROW_SPEF=... ROW_DB=... TOP_NETLIST=... TOP_SPEF=... TOP_DB=...
#        [MODES="func shift"] [CASE=...] [LAYOUT_CASE=...] checks/bus_plan.sh OUT_DIR
set -o pipefail
out=$1
mkdir -p "$out"
rm -f "$out"/*.log "$out"/flat_slow.spef "$out"/row_func.sdc

fail() {
  echo "BUS PLAN FAIL: $1"
  exit 1
}

# The estimate view takes the top's netlist and parasitics from global route's estimate on
# TOP_DB, for development before the routed top exists. It never passes.
case "$VIEW" in
  final) ;;
  estimate)
    [ -f "$TOP_DB" ] || fail "missing $TOP_DB"
    cat > "$out/estimate.tcl" <<'EOF'
source flow/top_kit.tcl
read_top_checkpoint $::env(TOP_DB)
estimate_parasitics -global_routing -spef_file $::env(OUT)/top_estimate.spef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(OUT)/top_estimate.v
EOF
    OUT=$out DESIGN=spb_top SDC=constraints/spb_top_func.sdc TOP_LAYER=TopMetal1 \
      timeout 1800 openroad -no_init -exit "$out/estimate.tcl" > "$out/estimate.log" 2>&1 \
      || fail "global route's estimate could not be written, see $out/estimate.log"
    TOP_NETLIST=$out/top_estimate.v
    TOP_SPEF=$out/top_estimate_slow.spef
    ;;
  *) fail "VIEW must be final or estimate, not '$VIEW'" ;;
esac

for file in "$ROW_NETLIST" "$ROW_SPEF" "$ROW_DB" "$TOP_NETLIST" "$TOP_SPEF" "$TOP_DB" doc/bus_plan.rst ${CASE:+"$CASE"} \
    ${LAYOUT_CASE:+"$LAYOUT_CASE"}; do
  [ -f "$file" ] || fail "missing $file"
done

# both levels' parasitics in one file, joined at the partition ports
python3 checks/stitch_spef.py --top "$TOP_SPEF" --partition "$ROW_SPEF" \
  --top-netlist "$TOP_NETLIST" --partition-netlist "$ROW_NETLIST" \
  --instance u_row0 --instance u_row1 --instance u_row2 --instance u_row3 --out "$out/flat_slow.spef" \
  > "$out/stitch.log" 2>&1 || fail "the SPEFs of both levels could not be joined, see $out/stitch.log"

# spb_row's port delays as its own constraints set them, one port a line
cat > "$out/row_sdc.tcl" <<'EOF'
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(ROW_NETLIST)
link_design spb_row
source constraints/spb_row_func.sdc
write_sdc -no_timestamp $::env(OUT)/row_func.sdc
EOF
OUT=$out timeout 600 sta -no_init -no_splash -exit "$out/row_sdc.tcl" > "$out/row_sdc.log" 2>&1 \
  && [ -s "$out/row_func.sdc" ] || fail "spb_row's constraints could not be written, see $out/row_sdc.log"

# func and shift side by side, one thread each, and the layout of both databases beside them
modes=${MODES:-func shift}
for mode in $modes; do
  MODE=$mode VIEW=$VIEW PLAN=doc/bus_plan.rst ROW_SDC=$out/row_func.sdc SPEF=$out/flat_slow.spef \
    TOP_NETLIST=$TOP_NETLIST CASE=$CASE \
    timeout 3600 sta -threads 1 -no_init -no_splash -exit checks/bus_plan.tcl > "$out/$mode.log" 2>&1 &
done
VIEW=$VIEW PLAN=doc/bus_plan.rst ROW_SDC=$out/row_func.sdc OUT=$out LAYOUT_CASE=$LAYOUT_CASE \
  timeout 3600 openroad -threads 1 -no_init -exit checks/bus_plan_layout.tcl > "$out/layout.log" 2>&1 &
wait

failed=0
for mode in $modes; do
  grep -v '^Warning' "$out/$mode.log"
  warnings=$(grep -c '^Warning .*\.spef line' "$out/$mode.log")
  if [ "$warnings" -ne 0 ]; then
    echo "BUS PLAN FAIL $mode: $warnings warnings while reading the SPEF, see $out/$mode.log"
    failed=1
  fi
  if ! grep -q "^BUS PLAN \(PASS\|FAIL\) $mode" "$out/$mode.log"; then
    echo "BUS PLAN FAIL $mode: sta ended without a verdict, see $out/$mode.log"
  fi
  grep -q "^BUS PLAN PASS $mode\$" "$out/$mode.log" || failed=1
done
grep -v '^\[INFO ODB' "$out/layout.log"
if [ "$VIEW" = final ]; then
  grep -q '^BUS PLAN PASS layout$' "$out/layout.log" || failed=1
else
  grep -q '^BUS PLAN ESTIMATE layout: ' "$out/layout.log" || failed=1
fi
if ! grep -q '^BUS PLAN \(PASS\|ESTIMATE\|FAIL\) layout' "$out/layout.log"; then
  echo "BUS PLAN FAIL layout: openroad ended without a verdict, see $out/layout.log"
fi
[ $failed -eq 0 ] || fail "see the items above"
[ "$VIEW" = final ] || fail "estimate view, not a sign-off figure"
echo "BUS PLAN PASS"

#!/bin/bash
# Usage: checks/four_state.sh OUT_DIR SOURCE...
set -o pipefail
out=$1
shift
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")

for file in "$@" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FOUR-STATE FAIL: missing $file"
    exit 1
  fi
done

# The kit's flip-flop primitives switch Q with no delay, so a flip-flop behind
# more clock buffers than its driver takes the new value in the same time step.
# A copy of the cell models gives every flip-flop primitive 100 ps.
sed -E 's/^(\s*)(ihp_dff\w*) \(/\1\2 #0.1 (/' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
if [ "$(grep -c 'ihp_dff\w* #0.1 (' "$out/sg13g2_stdcell.v")" -eq 0 ]; then
  echo "FOUR-STATE FAIL: no flip-flop primitive found in $cells/sg13g2_stdcell.v"
  exit 1
fi

if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" checks/four_state_tb.sv "$@" \
    "${models[0]}" "${models[1]}" "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -20
  echo "FOUR-STATE FAIL: Icarus could not build the simulation, see $out/compile.log"
  exit 1
fi

timeout 1200 vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -v '\$finish called' "$out/simulation.log"
if [ $status -ne 0 ]; then
  echo "FOUR-STATE FAIL: vvp ended with status $status"
  exit 1
fi
grep -q '^FOUR-STATE PASS$' "$out/simulation.log"

#!/bin/bash
# Usage: checks/scan_shift.sh OUT_DIR ROW_NETLIST ROW_CHAINS [TOP_NETLIST TOP_CHAINS]
set -o pipefail
out=$1
row_netlist=$2
row_chains=$3
top_netlist=$4
top_chains=$5
mkdir -p "$out"

liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
inputs=("$row_netlist" "$row_chains" "$liberty")
if [ -n "$top_netlist" ]; then
  inputs+=("$top_netlist" "$top_chains")
fi
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: missing $file"
    exit 1
  fi
done

# cell functions from the Liberty, clock gates from our own models
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/liberty_cells.v" \
    > /dev/null 2>&1; then
  echo "SCAN SHIFT FAIL: Yosys could not read $liberty, see $out/cells.log"
  exit 1
fi

if [ -n "$top_netlist" ]; then
  lengths=(--row-netlist "$row_netlist" --row-chains "$row_chains" --top-netlist "$top_netlist" --top-chains "$top_chains")
  sources=(-DSCAN_TOP "$top_netlist" "$row_netlist" checks/scan_sram.v)
else
  lengths=(--row-netlist "$row_netlist" --row-chains "$row_chains")
  sources=("$row_netlist")
fi
if ! python3 checks/scan_lengths.py "${lengths[@]}" --out "$out/lengths.args"; then
  echo "SCAN SHIFT FAIL: the chain order could not be read"
  exit 1
fi

rm -rf "$out/obj"
if ! verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb --Mdir "$out/obj" -f "$out/lengths.args" checks/scan_shift_tb.sv "${sources[@]}" \
    "$out/liberty_cells.v" checks/scan_cells.v > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "SCAN SHIFT FAIL: Verilator could not build the simulation, see $out/build.log"
  exit 1
fi

timeout 1200 "$out/obj/Vscan_shift_tb" > "$out/simulation.log" 2>&1
status=$?
grep -v '^- ' "$out/simulation.log"
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: the simulation ended with status $status"
  exit 1
fi
grep -q '^SCAN SHIFT PASS$' "$out/simulation.log"

#!/bin/bash
# Usage: checks/assembled_bench.sh OUT_DIR TOP_NETLIST ROW_NETLIST [TEST...]
set -o pipefail
out=$1
top_netlist=$2
row_netlist=$3
shift 3
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload)
fi
threads=${THREADS:-4}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
sram_models=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
limits=signoff/spb_top.limits.toml

for file in "$top_netlist" "$row_netlist" "$liberty" "${sram_models[@]}" "$limits" tb/spb_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "ASSEMBLED BENCH FAIL: missing $file"
    exit 1
  fi
done
if [[ ! " ${tests[*]} " =~ " workload " ]]; then
  echo "ASSEMBLED BENCH FAIL: the figures come from the workload run, which is not in the list"
  exit 1
fi
for test in "${tests[@]}"; do
  if [ ! -d "tests/cases/$test" ]; then
    echo "ASSEMBLED BENCH FAIL: no case tests/cases/$test"
    exit 1
  fi
done

# cell functions from the Liberty, clock gates from our own models
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/liberty_cells.v" \
    > /dev/null 2>&1; then
  echo "ASSEMBLED BENCH FAIL: Yosys could not read $liberty, see $out/cells.log"
  exit 1
fi

# simulation copies of both netlists
mkdir -p "$out/netlist"
if ! python3 checks/assembled_netlist.py --models "$out/liberty_cells.v" checks/scan_cells.v "${sram_models[0]}" \
    --top "$top_netlist" --row "$row_netlist" --out "$out/netlist" 2>&1 | tee "$out/netlist.log"; then
  echo "ASSEMBLED BENCH FAIL: the netlists cannot be simulated as they are, see $out/netlist.log"
  exit 1
fi

start=$SECONDS
rm -rf "$out/obj"
if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module spb_tb --Mdir "$out/obj" tb/spb_tb.sv "$out/netlist/spb_top.v" "$out/netlist/spb_row.v" \
    "$out/liberty_cells.v" checks/scan_cells.v "${sram_models[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "ASSEMBLED BENCH FAIL: Verilator could not build the simulation, see $out/build.log"
  exit 1
fi
echo "simulation built in $((SECONDS - start)) s"

# Flip-flops and bank words start from random values with a fixed seed, so that
# a pass cannot rest on a power-on state of zeros that the silicon does not have.
failed=0
for test in "${tests[@]}"; do
  start=$SECONDS
  timeout 1200 "$out/obj/Vspb_tb" +test="$test" +verilator+rand+reset+2 +verilator+seed+1 > "$out/$test.log" 2>&1
  status=$?
  grep '^BENCH FAIL' "$out/$test.log" | head -5
  if [ $status -ne 0 ]; then
    echo "ASSEMBLED BENCH FAIL: $test ended with status $status after $((SECONDS - start)) s, see $out/$test.log"
    failed=1
  elif grep -q '^BENCH FAIL' "$out/$test.log" || ! grep -q '^BENCH PASS$' "$out/$test.log"; then
    echo "ASSEMBLED BENCH FAIL: $test did not pass, see $out/$test.log"
    failed=1
  else
    echo "$test passed in $((SECONDS - start)) s"
  fi
done

if ! python3 checks/assembled_figures.py "$limits" "$out/workload.log"; then
  failed=1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "ASSEMBLED BENCH PASS"

#!/bin/bash
# Usage: VIEW=final|trial ROW_NETLIST=... TOP_NETLIST=... [ROW_SPEF_STEM=... TOP_SPEF_STEM=...] checks/flat_timing.sh OUT_DIR [MODE CORNER]
set -o pipefail
out=$1
mkdir -p "$out"
if [ $# -ge 3 ]; then
  sessions=("$2 $3")
else
  sessions=("func slow" "func fast" "shift slow" "shift fast")
fi
rm -f "$out"/flat_*.spef

failed=0
summary=()
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/${mode}_$corner.log
  spef=$out/flat_$corner.spef

  # both levels' parasitics in one file, once a corner
  if [ "$VIEW" = final ] && [ ! -f "$spef" ]; then
    missing=()
    for file in "$ROW_NETLIST" "$TOP_NETLIST" "${ROW_SPEF_STEM}_$corner.spef" "${TOP_SPEF_STEM}_$corner.spef"; do
      [ -f "$file" ] || missing+=("$file")
    done
    if [ ${#missing[@]} -ne 0 ]; then
      echo "FLAT TIMING FAIL $mode $corner: missing $(printf '%s, ' "${missing[@]}" | sed 's/, $//')"
      failed=$((failed + 1))
      summary+=("$mode $corner   no figures")
      continue
    fi
    if ! python3 checks/stitch_spef.py --top "${TOP_SPEF_STEM}_$corner.spef" --partition "${ROW_SPEF_STEM}_$corner.spef" \
        --top-netlist "$TOP_NETLIST" --partition-netlist "$ROW_NETLIST" \
        --instance u_row0 --instance u_row1 --instance u_row2 --instance u_row3 --out "$spef.new" > "$out/stitch_$corner.log" 2>&1; then
      cat "$out/stitch_$corner.log"
      echo "FLAT TIMING FAIL $mode $corner: the SPEFs could not be joined"
      failed=$((failed + 1))
      summary+=("$mode $corner   no figures")
      continue
    fi
    mv "$spef.new" "$spef"
  fi

  MODE=$mode CORNER=$corner SPEF=$spef REPORT=$out/${mode}_$corner.txt \
    timeout 3600 sta -threads "$THREADS" -no_init -no_splash -exit checks/flat_timing.tcl > "$log" 2>&1
  status=$?
  grep -E '^(flat timing|FLAT TIMING|Error)|setup WNS' "$log"
  spef_warnings=$(grep -c '^Warning .*\.spef line' "$log")
  if [ "$spef_warnings" -ne 0 ]; then
    grep -m 5 '^Warning .*\.spef line' "$log"
    echo "FLAT TIMING FAIL $mode $corner: $spef_warnings warnings while reading the SPEF"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || ! grep -q "^FLAT TIMING PASS $mode $corner\$" "$log"; then
    if ! grep -q '^FLAT TIMING FAIL' "$log"; then
      echo "FLAT TIMING FAIL $mode $corner: sta ended with status $status, see $log"
    fi
    failed=$((failed + 1))
  fi
  summary+=("$(grep 'setup WNS' "$log" || echo "$mode $corner   no figures")")
done

echo
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL: $failed of ${#sessions[@]} sessions"
  exit 1
fi
echo "FLAT TIMING PASS"

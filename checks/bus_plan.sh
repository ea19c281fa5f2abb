#!/bin/bash
# Usage: BUS_PLAN_DB=... BUS_PLAN_ROW_DB=... SLACK_VIEW=final|dev|off ROW_NETLIST=... TOP_NETLIST=...
#        [ROW_SPEF_STEM=... TOP_SPEF_STEM=...] checks/bus_plan.sh OUT_DIR
set -o pipefail
out=$1
mkdir -p "$out"
log=$out/bus_plan.log

# joined SPEF of both levels at the slow corner, as for flat timing
slack_missing=""
spef=$out/flat_slow.spef
case "$SLACK_VIEW" in
  final)
    missing=()
    for file in "$ROW_NETLIST" "$TOP_NETLIST" "${ROW_SPEF_STEM}_slow.spef" "${TOP_SPEF_STEM}_slow.spef"; do
      [ -f "$file" ] || missing+=("$file")
    done
    if [ ${#missing[@]} -ne 0 ]; then
      slack_missing="flat timing inputs missing: $(printf '%s, ' "${missing[@]}" | sed 's/, $//')"
    elif [ ! -f "$spef" ] || [ "${ROW_SPEF_STEM}_slow.spef" -nt "$spef" ] || [ "${TOP_SPEF_STEM}_slow.spef" -nt "$spef" ] \
        || [ "$ROW_NETLIST" -nt "$spef" ] || [ "$TOP_NETLIST" -nt "$spef" ]; then
      rm -f "$spef"
      if ! python3 checks/stitch_spef.py --top "${TOP_SPEF_STEM}_slow.spef" --partition "${ROW_SPEF_STEM}_slow.spef" \
          --top-netlist "$TOP_NETLIST" --partition-netlist "$ROW_NETLIST" \
          --instance u_row0 --instance u_row1 --instance u_row2 --instance u_row3 --out "$spef.new" \
          > "$out/stitch_slow.log" 2>&1; then
        slack_missing="the SPEFs of both levels could not be joined, see $out/stitch_slow.log"
      else
        mv "$spef.new" "$spef"
      fi
    fi
    ;;
  dev)
    for file in "$ROW_NETLIST" "$TOP_NETLIST"; do
      [ -f "$file" ] || slack_missing="flat timing inputs missing: $file"
    done
    ;;
  off)
    slack_missing="flat timing was not run (SLACK_VIEW=off)"
    ;;
  *)
    slack_missing="SLACK_VIEW must be final, dev or off, not '$SLACK_VIEW'"
    ;;
esac

SLACK_MISSING="$slack_missing" SPEF=$spef OUT=$out \
  openroad -no_init -exit checks/bus_plan.tcl 2>&1 | tee "$log"
status=$?

verdict=$(grep -E '^BUS PLAN (PASS|FAIL)' "$log" | tail -1)
if [ $status -ne 0 ] && [ -z "$verdict" ]; then
  echo "BUS PLAN FAIL: openroad ended with status $status before a verdict, see $log"
  exit 1
fi
if [ "$verdict" != "BUS PLAN PASS" ] || [ $status -ne 0 ]; then
  exit 1
fi

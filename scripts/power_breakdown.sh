#!/bin/sh
# ============================================================================
# power_breakdown.sh         Workload power breakdown of a signed-off layout
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)

for name in POWER_SIGNOFF POWER_DEF POWER_RTL POWER_LIBS POWER_LIMITS POWER_OUT POWER_REPORT POWER_PNR; do
  eval "value=\${$name:-}"
  if [ -z "$value" ]; then
    echo "power_breakdown: FAIL, $name is not set"
    exit 1
  fi
done

out=$POWER_OUT
rm -rf "$out"
mkdir -p "$out" "$(dirname "$POWER_REPORT")"
rm -f "$POWER_REPORT"

# Clock-pin power and netlist tables
if ! $POWER_PNR "$root/scripts/power_breakdown.tcl" > "$out/tables.log" 2>&1; then
  tail -n 10 "$out/tables.log"
  echo "power_breakdown: FAIL, the power session failed ($out/tables.log)"
  exit 1
fi
if ! grep '^power_breakdown:' "$out/tables.log"; then
  echo "power_breakdown: FAIL, the power session ended early ($out/tables.log)"
  exit 1
fi

# Banks bound into the RTL
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$root/design.json")
python3 "$root/scripts/power_breakdown.py" binds --cells "$out/cells.tsv" --pins "$out/pins.tsv" \
  --top "$top" --binds "$out/bank_binds.sv" || exit 1

# Workload run on the RTL with sign-off's plusargs
plusargs=$(tr ' ' '\n' < "$POWER_SIGNOFF/activity/run.log.cmd" | grep '^+' | grep -v '^+so_')
if [ -z "$plusargs" ]; then
  echo "power_breakdown: FAIL, no plusargs in $POWER_SIGNOFF/activity/run.log.cmd"
  exit 1
fi
{
  ls "$root"/model/*_ASAP7_75t_*.sv "$root"/model/fakeram7_*.sv
  for file in $POWER_RTL; do
    echo "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")"
  done
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$root/design.json" | sed "s|^|$root/|"
  echo "$root/scripts/power_bank_count.sv"
  echo "$out/bank_binds.sv"
} > "$out/bench.f"

cd "$root"
"$root/tools/verilate.sh" "$bench_top" "$out/bench.f" "$out/bench" $plusargs > "$out/bench.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/bench.log"; then
  tail -n 10 "$out/bench.log"
  echo "power_breakdown: FAIL, the workload run on the RTL failed (exit $status, $out/bench.log)"
  exit 1
fi
echo "power_breakdown: workload run $(echo $plusargs), $(grep -c '^power_bank ' "$out/bench.log") banks counted"

# Report
python3 "$root/scripts/power_breakdown.py" report --cells "$out/cells.tsv" --pins "$out/pins.tsv" \
  --signoff "$POWER_SIGNOFF" --limits "$POWER_LIMITS" --loads "$out/bench.log" --layout "$POWER_DEF" \
  --rtl "$(echo $POWER_RTL | wc -w) files, $(dirname "$(echo $POWER_RTL | cut -d' ' -f1)")" \
  --report "$POWER_REPORT"

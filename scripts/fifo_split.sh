#!/bin/sh
# ============================================================================
# fifo_split.sh              Crossing FIFO under a write-splitting reset
# ============================================================================

set -u

if [ $# -gt 1 ]; then
  echo "usage: fifo_split.sh [FIFO.sv]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
fifo=${1:-$root/rtl/wdp_cdc_fifo.sv}
if [ ! -f "$fifo" ]; then
  echo "fifo_split: ERROR, no FIFO source $fifo"
  exit 2
fi
fifo=$(cd "$(dirname "$fifo")" && pwd)/$(basename "$fifo")

out=${BUILD_DIR:-$root/build}/fifo_split
rm -rf "$out"
mkdir -p "$out"

# Sources: cell and macro models, the RTL with the FIFO under test, the bench
python3 - "$root" "$fifo" > "$out/files.f" <<'LIST' || { echo "fifo_split: ERROR, design.json unreadable"; exit 2; }
import glob, json, sys
root, fifo = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
files = sorted(glob.glob(f"{root}/model/*_ASAP7_75t_*.sv")) + sorted(glob.glob(f"{root}/model/fakeram7_*.sv"))
files += [fifo if name == "rtl/wdp_cdc_fifo.sv" else f"{root}/{name}" for name in design["files"]]
files.append(f"{root}/tb/wdp_cdc_fifo_tb.sv")
print("\n".join(files))
LIST

# A run passes with a clean exit and its verdict line
failed=0
broken=0
runs=0
judge() {
  label=$1
  log=$2
  status=$3
  runs=$((runs + 1))
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "ok    $label"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL  $label ($log)"
    grep '^written:\|^read:\|^FAIL\|^BENCH FAIL' "$log" | sed 's/^/      /'
    failed=1
  else
    echo "ERROR $label did not run (exit $status, $log)"
    tail -n 3 "$log" | sed 's/^/      /'
    broken=1
  fi
}

# Each depth in the Verilator form, which sign-off runs, and in four states
for depth in 6 5 4; do
  list=$out/depth_$depth.f
  { echo "-GDEPTH=$depth"; cat "$out/files.f"; } > "$list"

  build=$out/verilated_$depth
  log=$out/verilated_$depth.log
  if "$root/tools/verilate.sh" --build wdp_cdc_fifo_tb "$list" "$build" > "$out/build_$depth.log" 2>&1; then
    "$root/tools/verilate.sh" --run "$build" > "$log" 2>&1
    judge "depth $depth verilated" "$log" $?
  else
    cp "$out/build_$depth.log" "$log"
    judge "depth $depth verilated" "$log" 2
  fi

  log=$out/four_state_$depth.log
  "$root/tools/simulate.sh" wdp_cdc_fifo_tb 1 "$list" > "$log" 2>&1
  judge "depth $depth four-state" "$log" $?
done

if [ $broken -ne 0 ]; then
  echo "fifo_split: ERROR, a run did not complete ($fifo)"
  exit 2
fi
if [ $failed -ne 0 ]; then
  echo "fifo_split: FAIL ($fifo)"
  exit 1
fi
echo "fifo_split: PASS, $runs runs ($fifo)"

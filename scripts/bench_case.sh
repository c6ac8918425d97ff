#!/bin/sh
# ============================================================================
# bench_case.sh              Edited testbench copy, one test at each grade
# ============================================================================

set -u

if [ $# -lt 4 ]; then
  echo "usage: bench_case.sh CASE.sed OUT_DIR PLUSARGS PERIOD_NS ..." >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
edit=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
out=$2
plusargs=$3
shift 3

error() {
  echo "bench_case: ERROR, $*"
  exit 2
}

rm -rf "$out"
mkdir -p "$out"

# Copy of the bench
bench=$root/tb/lugger_wdp_tb.sv
sed -f "$edit" "$bench" > "$out/lugger_wdp_tb.sv" || error "sed failed on $edit"
cmp -s "$bench" "$out/lugger_wdp_tb.sv" && error "$edit changes nothing"

# Sources: cell and macro models, the RTL, the model and the copy
python3 - "$root" "$out/lugger_wdp_tb.sv" > "$out/files.f" <<'LIST' || error "design.json unreadable"
import glob, json, sys
root, copy = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
files = sorted(glob.glob(f"{root}/model/*_ASAP7_75t_*.sv")) + sorted(glob.glob(f"{root}/model/fakeram7_*.sv"))
files += [f"{root}/{name}" for name in design["files"]]
files += [copy if name == "tb/lugger_wdp_tb.sv" else f"{root}/{name}" for name in design["bench"]["files"]]
print("\n".join(files))
LIST

"$root/tools/verilate.sh" --build lugger_wdp_tb "$out/files.f" "$out/bench" > "$out/build.log" 2>&1 ||
  error "bench build, $out/build.log"

# One run a grade. A run passes with its verdict line and no failure line.
failed=0
for period in "$@"; do
  log=$out/period_$period.log
  "$root/tools/verilate.sh" --run "$out/bench" $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "ok    $plusargs +period_ns=$period"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL  $plusargs +period_ns=$period"
    grep '^BENCH FAIL\|^FIGURE full_buffer' "$log" | sed 's/^/      /'
    failed=1
  else
    tail -n 3 "$log"
    error "$plusargs +period_ns=$period did not run (exit $status)"
  fi
done
exit $failed

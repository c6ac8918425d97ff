#!/bin/sh
# ============================================================================
# counter_saturation.sh      Status counter saturation runs of the testbench
# ============================================================================

set -u

usage() {
  echo "usage: counter_saturation.sh --rtl RTL_DIR | --netlist NETLIST OUT_DIR" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 3 ] || usage
form=$1
input=$2
out=$3
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
counters="mismatch poison refused lost"

# Exit 1 is a failed run, exit 2 a run that could not start
fail() {
  echo "counter_saturation: FAIL ($*)"
  exit 1
}

error() {
  echo "counter_saturation: ERROR ($*)"
  exit 2
}

case $form in
  --rtl) [ -d "$input" ] || error "$input is missing" ;;
  --netlist) [ -f "$input" ] || error "$input is missing" ;;
  *) usage ;;
esac
input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design_field() {
  python3 -c 'import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$root/design.json" "$@"
}

top=$(design_field bench top) || error "design.json unreadable"

filelist=$out/files.f
if [ "$form" = --rtl ]; then
  {
    ls "$root"/model/*_ASAP7_75t_*.sv "$root"/model/fakeram7_*.sv
    design_field files | sed -e "s|^rtl/|$input/|" -e "s|^\([^/]\)|$root/\1|"
    design_field bench files | sed "s|^|$root/|"
  } > "$filelist" || error "file list"
else
  "$root/scripts/netlist_models.sh" "$platform" "$out/models" > "$out/models.log" 2>&1 ||
    error "cell models: $(tail -n 1 "$out/models.log")"
  {
    cat "$out/models/cells.f"
    echo "$root/model/fakeram7_64x256.sv"
    echo "$root/model/fakeram7_64x28.sv"
    echo "$input"
    design_field bench files | sed "s|^|$root/|"
  } > "$filelist" || error "file list"
fi
while read -r file; do
  [ -f "$file" ] || error "$file is missing"
done < "$filelist"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One bench build serves the four RTL runs. Netlist runs build their own,
# each on one thread, so the four together keep to four cores.
if [ "$form" = --rtl ]; then
  "$root/tools/verilate.sh" --build "$top" "$filelist" "$out/bench" > "$out/build.log" 2>&1 ||
    error "bench build, $out/build.log"
fi

seed=80
for counter in $counters; do
  seed=$((seed + 1))
  (
    start=$(date +%s)
    if [ "$form" = --rtl ]; then
      "$root/tools/verilate.sh" --run "$out/bench" +test=saturation +counter=$counter +seed=$seed
    else
      SIMULATE_BUILD_THREADS=1 "$root/tools/simulate_netlist.sh" "$top" $seed "$filelist" \
        +test=saturation +counter=$counter +seed=$seed
    fi > "$out/$counter.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$out/$counter.status"
  ) &
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A run passes with a clean exit, its verdict and its cycle count, and
# without a failure line.
failed=0
for counter in $counters; do
  log=$out/$counter.log
  [ -f "$out/$counter.status" ] || error "counter=$counter left no status"
  read -r status seconds < "$out/$counter.status"
  cycles=$(sed -n 's/^FIGURE saturation_core_cycles \([0-9]*\)$/\1/p' "$log")
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log" && [ -n "$cycles" ]; then
    printf 'ok    counter=%-9s %7s core cycles %5s s\n' "$counter" "$cycles" "$seconds"
  else
    printf 'FAIL  counter=%-9s exit %s after %s s, %s\n' "$counter" "$status" "$seconds" "$log"
    grep -m 3 -E 'BENCH FAIL|%Error|[Ee]rror:' "$log" | sed 's/^/      /'
    failed=1
  fi
done

[ $failed -eq 0 ] || fail "$input"
echo "counter_saturation: PASS ($input)"

#!/bin/sh
# ============================================================================
# bench_periods.sh           Testbench runs at each pair of clock periods
# ============================================================================

set -u

usage() {
  echo "usage: bench_periods.sh [--replace SOURCE FILE.sv | --edit SOURCE CASE.sed] [--test NAME]" \
       "OUT_DIR \"CORE_NS ...\" \"DFI_NS ...\"" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

# A test case replaces one design source, or edits a copy of it by sed.
source=
replacement=
edit=
only=
while [ $# -gt 0 ]; do
  case $1 in
    --replace) [ $# -ge 3 ] || usage; source=$2; replacement=$(absolute "$3"); shift 3 ;;
    --edit) [ $# -ge 3 ] || usage; source=$2; edit=$(absolute "$3"); shift 3 ;;
    --test) [ $# -ge 2 ] || usage; only=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 3 ] || usage
out=$1
core_periods=$2
dfi_periods=$3

error() {
  echo "bench_periods: ERROR, $*"
  exit 2
}

rm -rf "$out"
mkdir -p "$out"
design=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") ||
  error "design.json unreadable"
if [ -n "$source" ]; then
  case " $design " in
    *" $source "*) ;;
    *) error "$source is not a design source" ;;
  esac
fi
if [ -n "$edit" ]; then
  replacement=$out/$(basename "$source")
  sed -f "$edit" "$root/$source" > "$replacement" || error "sed failed on $edit"
  cmp -s "$root/$source" "$replacement" && error "$edit changes nothing"
fi
if [ -n "$replacement" ]; then
  [ -f "$replacement" ] || error "$replacement is missing"
  case_name="$source replaced by $replacement"
else
  source=none
  case_name="the design's sources"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One line a run: the FIFO depth define (or -), then the plusargs, from the
# design's bench and the extra benches at the ends of the depth range
python3 - "$root" "$only" > "$out/runs.txt" <<'LIST' || error "run list unreadable"
import json, sys, tomllib
root, only = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
runs = [("-", plusargs) for plusargs in design["bench"]["plusargs"]]
config = tomllib.load(open(f"{root}/signoff/lugger_wdp_depths.toml", "rb"))
for extra in config["extra_bench"]:
    define = ",".join(extra.get("defines", [])) or "-"
    runs += [(define, plusargs) for plusargs in extra["plusargs"]]
# A run can chain tests, separated by commas
def tests_of(plusargs):
    for word in plusargs.split():
        if word.startswith("+test="):
            return word[len("+test="):].split(",")
    return []
for define, plusargs in runs:
    if not only or only in tests_of(plusargs):
        print(define, plusargs)
LIST
[ -s "$out/runs.txt" ] || error "no run matches '$only'"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# One bench a FIFO depth: cell and macro models, the RTL with the case's
# source, the reference model and the bench
for define in $(cut -d ' ' -f 1 "$out/runs.txt" | sort -u); do
  name=$(echo "$define" | sed 's/^-$/default/' | tr -c 'A-Za-z0-9=\n' '_')
  {
    [ "$define" = "-" ] || echo "-D$define" | sed 's/,/ -D/g'
    ls "$root"/model/*_ASAP7_75t_*.sv "$root"/model/fakeram7_*.sv
    python3 -c "import json; d = json.load(open('$root/design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
      | sed "s|^$source\$|$replacement|" | sed "s|^\([^/]\)|$root/\1|"
  } > "$out/$name.f"
  "$root/tools/verilate.sh" --build lugger_wdp_tb "$out/$name.f" "$out/$name" > "$out/$name.build.log" 2>&1 ||
    error "bench build for $define, $out/$name.build.log"
done

# ----------------------------------------------------------------------------
# Runs at each pair of periods
# ----------------------------------------------------------------------------

# A run passes with its verdict line and no failure line.
failed=0
summary=$out/summary.txt
: > "$summary"
for core in $core_periods; do
  for dfi in $dfi_periods; do
    passed=0
    total=0
    while read -r define plusargs; do
      name=$(echo "$define" | sed 's/^-$/default/' | tr -c 'A-Za-z0-9=\n' '_')
      run=$(echo "$name $plusargs" | tr -c 'A-Za-z0-9=\n' '_')
      log=$out/${run}_core${core}_dfi${dfi}.log
      total=$((total + 1))
      "$root/tools/verilate.sh" --run "$out/$name" $plusargs +period_ns=$core +dfi_period_ns=$dfi > "$log" 2>&1
      status=$?
      if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "ok    core $core dfi $dfi  $define $plusargs"
      elif grep -q '^BENCH FAIL' "$log"; then
        echo "FAIL  core $core dfi $dfi  $define $plusargs"
        grep -m 2 '^BENCH FAIL' "$log" | sed 's/^/      /'
        failed=1
      else
        echo "FAIL  core $core dfi $dfi  $define $plusargs did not run (exit $status, $log)"
        tail -n 2 "$log" | sed 's/^/      /'
        failed=1
      fi
    done < "$out/runs.txt"
    printf "core %-7s dfi %-7s %3d of %3d passed\n" "$core" "$dfi" "$passed" "$total" >> "$summary"
  done
done

cat "$summary"
if [ $failed -ne 0 ]; then
  echo "bench_periods: FAIL ($case_name)"
  exit 1
fi
echo "bench_periods: PASS ($case_name)"

#!/bin/sh
# ============================================================================
# check_gray_pointers.sh     Gray pointer assertion over every bench run
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
fifo=$root/rtl/wdp_cdc_fifo.sv
edit=

# A test case is a sed script applied to a copy of the FIFO source. Extra
# plusargs, such as clock periods, go to every run.
extra=
while [ $# -gt 0 ]; do
  case $1 in
    --case) edit=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --plusargs) extra=$2; shift 2 ;;
    *) echo "usage: check_gray_pointers.sh [--case FILE.sed] [--plusargs 'ARGS']" >&2; exit 2 ;;
  esac
done

simulate=${SIMULATE:-$root/tools/simulate.sh}
out=${BUILD_DIR:-$root/build}/gray_pointers
rm -rf "$out"
mkdir -p "$out"

if [ -n "$edit" ]; then
  sed -f "$edit" "$fifo" > "$out/wdp_cdc_fifo.sv"
  if cmp -s "$fifo" "$out/wdp_cdc_fifo.sv"; then
    echo "check_gray_pointers: FAIL, $edit changes nothing"
    exit 1
  fi
  fifo=$out/wdp_cdc_fifo.sv
fi

# Runs
# One line a run: the FIFO depth define (or -), the bench files, then the
# plusargs, taken from the design's bench and the extra benches.
python3 - "$root" > "$out/runs.txt" <<'LIST' || { echo "check_gray_pointers: FAIL, run list unreadable"; exit 1; }
import json, sys, tomllib
root = sys.argv[1]
design = json.load(open(f"{root}/design.json"))
bench = design["bench"]
for plusargs in bench["plusargs"]:
    print("-", ",".join(bench["files"]), plusargs)
config = tomllib.load(open(f"{root}/signoff/lugger_wdp_depths.toml", "rb"))
for extra in config["extra_bench"]:
    define = ",".join(extra.get("defines", [])) or "-"
    for plusargs in extra["plusargs"]:
        print(define, ",".join(extra["files"]), plusargs)
LIST

failed=0
count=0
while read -r define files plusargs; do
  count=$((count + 1))
  name=$(echo "$define $plusargs" | sed 's/^- /default /' | tr -c 'A-Za-z0-9=\n' '_')
  filelist=$out/$name.f
  log=$out/$name.log
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')

  # Sources: cell and macro models, the RTL, the bench and the bound checker
  {
    [ "$define" = "-" ] || echo "-D$define" | sed 's/,/ -D/g'
    ls "$root"/model/*_ASAP7_75t_*.sv "$root"/model/fakeram7_*.sv
    python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))" \
      | sed "s|^|$root/|" | sed "s|^$root/rtl/wdp_cdc_fifo.sv\$|$fifo|"
    echo "$files" | tr ',' '\n' | sed "s|^|$root/|"
    echo "$root/tb/wdp_gray_pointer_check.sv"
  } > "$filelist"

  "$simulate" lugger_wdp_tb "${seed:-1}" "$filelist" $plusargs $extra > "$log" 2>&1
  status=$?

  # A run passes only with a clean exit, its verdict line and no assertion
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] \
       && ! grep -q "synchronized pointer stepped" "$log"; then
    echo "ok    $define $plusargs $extra"
  else
    echo "FAIL  $define $plusargs $extra (exit $status, $log)"
    grep -m 2 -E "synchronized pointer stepped|BENCH FAIL" "$log" | sed 's/^/      /'
    failed=1
  fi
done < "$out/runs.txt"

if [ $count -eq 0 ]; then
  echo "check_gray_pointers: FAIL, no runs found"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "check_gray_pointers: FAIL ($fifo)"
  exit 1
fi
echo "check_gray_pointers: PASS, $count runs ($fifo${extra:+, $extra})"

#!/bin/sh
# ============================================================================
# scan_shift.sh              Scan shift simulation of a stitched netlist
# ============================================================================

set -u

if [ $# -lt 3 ]; then
  echo "usage: scan_shift.sh NETLIST CHAIN_FILE OUT_DIR [PLUSARG ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
chain_file=$2
out=$3
shift 3
chains=16
simulate=${SIMULATE_NETLIST:-$root/tools/simulate_netlist.sh}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

for file in "$netlist" "$chain_file"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Every line is a comment or chain, position, domain and instance, and each
# chain's positions count up from 0 without a gap.
lengths=$(awk -v chains=$chains '
  /^#/ { next }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ {
    printf "unparsed line %d: %s\n", NR, $0 > "/dev/stderr"; bad = 1; next
  }
  {
    if ($2 != count[$1] + 0) {
      printf "chain %s: position %s where %d was due\n", $1, $2, count[$1] > "/dev/stderr"; bad = 1
    }
    count[$1]++
  }
  END {
    for (chain in count) {
      if (chain + 0 >= chains) { printf "chain %s is beyond the %d scan ports\n", chain, chains > "/dev/stderr"; bad = 1 }
    }
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in count)) { printf "chain %d is missing\n", chain > "/dev/stderr"; bad = 1 }
      printf "+chain_length_%d=%d ", chain, count[chain]
    }
    exit bad
  }' "$chain_file") || fail "$chain_file does not list $chains whole chains"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

"$root/scripts/netlist_models.sh" "$platform" "$out/models" > "$out/models.log" 2>&1 ||
  fail "cell models: $(tail -n 1 "$out/models.log")"

filelist=$out/files.f
{
  cat "$out/models/cells.f"
  echo "$root/model/fakeram7_64x256.sv"
  echo "$root/model/fakeram7_64x28.sv"
  echo "$netlist"
  echo "$root/tb/lugger_wdp_scan_tb.sv"
} > "$filelist"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$out/scan_shift.log
# shellcheck disable=SC2086
"$simulate" lugger_wdp_scan_tb 1 "$filelist" $lengths +seed=1 "$@" > "$log" 2>&1
status=$?

grep -E '^(ok|FAIL|      chain) ' "$log"

# A run without its verdict, or with fewer chain lines than chains, failed.
checked=$(grep -c -E '^(ok|FAIL) +chain' "$log")
if [ $status -ne 0 ] || [ "$checked" -ne $chains ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  grep -m 5 -i -E 'error|fatal' "$log" | sed 's/^/      /'
  fail "exit $status, $checked of $chains chains checked, $log"
fi
echo "scan_shift: PASS ($chains chains of $netlist${1:+, $*})"

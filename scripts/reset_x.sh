#!/bin/sh
# ============================================================================
# reset_x.sh                 Four-state reset simulation of a netlist
# ============================================================================

set -u

if [ $# -lt 2 ]; then
  echo "usage: reset_x.sh NETLIST OUT_DIR [PLUSARG ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
out=$2
shift 2
outputs=8
simulate=${SIMULATE_NETLIST:-$root/tools/simulate_netlist.sh}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "reset_x: FAIL ($*)"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist is missing"
mkdir -p "$out"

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
  echo "$root/tb/lugger_wdp_reset_x_tb.sv"
} > "$filelist"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$out/reset_x.log
"$simulate" lugger_wdp_reset_x_tb 1 "$filelist" "$@" > "$log" 2>&1
status=$?

grep -E '^(ok|FAIL|unknown) ' "$log"

# A run without its verdict, or with a missing output line, failed.
checked=$(grep -c -E '^(ok|FAIL) ' "$log")
if [ $status -ne 0 ] || [ "$checked" -ne $outputs ] || ! grep -q '^RESET X CHECK PASS' "$log"; then
  grep -m 5 -i -E 'error|fatal' "$log" | sed 's/^/      /'
  fail "exit $status, $checked of $outputs outputs checked, $log"
fi
echo "reset_x: PASS ($netlist${1:+, $*})"

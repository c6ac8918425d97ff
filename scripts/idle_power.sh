#!/bin/sh
# ============================================================================
# idle_power.sh              Idle switching activity of a netlist
# ============================================================================

set -u

if [ $# -ne 2 ]; then
  echo "usage: idle_power.sh NETLIST OUT_DIR" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
out=$2
start=${IDLE_START_NS:-500}
window=${IDLE_WINDOW_NS:-2000}
simulate=${SIMULATE_NETLIST:-$root/tools/simulate_netlist.sh}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "idle_power: FAIL ($*)"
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
  echo "$root/scripts/idle_power_tb.sv"
} > "$filelist"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$out/idle_run.log
dump=$out/idle.vcd
rm -f "$dump"

# Flops without a reset start from a random state, as in silicon. From X
# they would hold X through the window, which gives the timer no state to
# choose the state-dependent clock pin power of those flops by.
"$simulate" --random-start lugger_wdp idle_power_tb 1 "$filelist" \
  +window_start_ns="$start" +window_ns="$window" +vcd="$dump" > "$log" 2>&1
status=$?

grep -E '^(ready|STATUS|idle window|FAIL|IDLE RUN)' "$log"

if [ $status -ne 0 ] || ! grep -q '^IDLE RUN PASS' "$log"; then
  grep -m 5 -i -E 'error|fatal' "$log" | sed 's/^/      /'
  fail "exit $status, the run did not pass its idle window, $log"
fi

# The dump must run from the window start to its end, so that no part of
# the bring-up is counted and the run did not end early.
[ -s "$dump" ] || fail "no dump was written to $dump"
first=$(grep -m 1 '^#[0-9]' "$dump" | tr -d '#')
last=$(grep '^#[0-9]' "$dump" | tail -n 1 | tr -d '#')
[ "$first" = $((start * 1000)) ] && [ "$last" = $(((start + window) * 1000)) ] ||
  fail "$dump runs from ${first:-nothing} to ${last:-nothing} ps, not over the window"

# ----------------------------------------------------------------------------
# Summary of the dump
# ----------------------------------------------------------------------------

# Value changes after the initial values, per clock port and in all, and the
# signals that start the window unknown
summary=$out/idle_run.txt
grep -E '^(ready|STATUS|idle window)' "$log" > "$summary"
awk '
  $1 == "$var" && $5 ~ /^(core_clk|dfi_clk|cfg_clk|shift_clk)$/ { clock[$4] = $5; found[$5] = 1 }
  $1 == "$var" { signals++ }
  $1 == "$dumpvars" { initial = 1; next }
  initial && $1 == "$end" { initial = 0; changes = 1; next }
  !initial && !changes { next }
  /^#/ || /^\$/ { next }
  {
    id = $0
    if (id ~ /^b/) { value = $1; id = $2 } else { value = substr(id, 1, 1); id = substr(id, 2) }
    if (initial) { if (value ~ /[xXzZ]/) unknown++; next }
    toggled[id] = 1
    if (id in clock) toggles[clock[id]]++
  }
  END {
    count = split("core_clk dfi_clk cfg_clk shift_clk", names, " ")
    for (i = 1; i <= count; i++) if (names[i] in found) printf "toggles %s %d\n", names[i], toggles[names[i]]
    printf "signals %d dumped, %d toggle, %d unknown at the window start\n", signals, length(toggled), unknown
  }' "$dump" >> "$summary"
sed -n '/^toggles/,$p' "$summary"
[ "$(grep -c '^toggles' "$summary")" -eq 4 ] || fail "the four clock ports are not all in $dump"
echo "idle_power: ${window} ns of activity from ${start} ns in $dump"

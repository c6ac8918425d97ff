#!/bin/sh
# ============================================================================
# simulate_timed.sh          Simulator hook for netlists with SDF delays
# ============================================================================

set -eu

if [ $# -lt 5 ]; then
  echo "usage: simulate_timed.sh SDF SCOPE TOP SEED FILELIST [PLUSARG ...]" >&2
  exit 2
fi

sdf=$1
scope=$2
shift 2

top=$1
seed=$2
filelist=$3
shift 3

# The late delays of the file are annotated. Timing checks are off, because
# the synchronizers sample pins that change at any time and every such
# sample would be reported.
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
"$(dirname "$0")/simulate.sh" "$top" "$seed" "$filelist" "$@" \
  -notimingchecks -sdf "max:$scope=$sdf" > "$log" 2>&1 || status=$?
cat "$log"

# A file that lands only in part would leave cells without delay, and the run
# could pass on them, so every cell and row must be applied.
summary='^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\);.* parse errors 0;'
if ! grep -q -E "$summary" "$log"; then
  echo "simulate_timed: $sdf was not applied in full"
  exit 1
fi
exit $status

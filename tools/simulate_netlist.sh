#!/bin/sh
# ============================================================================
# simulate_netlist.sh        Simulator hook for gate-level netlists
# ============================================================================

set -eu

if [ $# -lt 3 ]; then
  echo "usage: simulate_netlist.sh TOP SEED FILELIST [PLUSARG ...]" >&2
  exit 2
fi

# The netlist runs without the cells' timing: their specify blocks hold only
# zero delays and checks, and the run-time cell models carry the flop delay.
exec "$(dirname "$0")/simulate.sh" "$@" -nospecify

#!/bin/sh
# ============================================================================
# simulate.sh                Simulator hook for project testbenches
# ============================================================================

set -eu

if [ $# -lt 3 ]; then
  echo "usage: simulate.sh [--random-start MODULE] TOP SEED FILELIST [PLUSARG ...]" >&2
  exit 2
fi

random_module=
if [ "$1" = "--random-start" ]; then
  random_module=$2
  shift 2
fi

top=$1
seed=$2
filelist=$3
shift 3

# A random start runs the module in two states, so its recovery from any
# power-up state is seen rather than an X.
if [ -n "$random_module" ]; then
  set -- --two-state=random:"$seed" --two-state-module "$random_module" "$@"
fi

# Runs side by side set SIMULATE_BUILD_THREADS to 1 to share the cores
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" \
  --threads 1 --build-threads "${SIMULATE_BUILD_THREADS:-2}" --timescale 1ns/1ps "$@"

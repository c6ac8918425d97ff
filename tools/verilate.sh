#!/bin/sh
# ============================================================================
# verilate.sh                Testbench build and run in the Verilator form
# ============================================================================

set -eu

if [ $# -lt 3 ]; then
  echo "usage: verilate.sh TOP FILELIST BUILD_DIR [PLUSARG ...]" >&2
  exit 2
fi

top=$1
filelist=$2
build=$3
shift 3

# Sign-off runs the benches in Verilator, whose random stream the simulator's
# own engine does not follow. This form draws the same stimulus, so a run
# here covers the cycles of sign-off's run with the same plusargs.
rm -rf "$build"
mkdir -p "$build"
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 \
  --Mdir "$build" --top-module "$top" -o bench -f "$filelist" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; exit 1; }

exec "$build/bench" "$@"

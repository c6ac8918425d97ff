#!/bin/sh
# ============================================================================
# verilate.sh                Testbench build and run in the Verilator form
# ============================================================================

set -eu

usage() {
  echo "usage: verilate.sh TOP FILELIST BUILD_DIR [PLUSARG ...]" >&2
  echo "       verilate.sh --build TOP FILELIST BUILD_DIR" >&2
  echo "       verilate.sh --run BUILD_DIR [PLUSARG ...]" >&2
  exit 2
}

mode=both
case ${1:-} in
  --build) mode=build; shift ;;
  --run) mode=run; shift ;;
esac

# Runs of one build can go side by side, each on one thread
if [ "$mode" = run ]; then
  [ $# -ge 1 ] || usage
  build=$1
  shift
  if [ ! -x "$build/bench" ]; then
    echo "verilate.sh: no bench built in $build" >&2
    exit 2
  fi
  exec "$build/bench" "$@"
fi

[ $# -ge 3 ] || usage
[ "$mode" = both ] || [ $# -eq 3 ] || usage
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

[ "$mode" = both ] || exit 0
exec "$build/bench" "$@"

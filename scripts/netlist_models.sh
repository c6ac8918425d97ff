#!/bin/sh
# ============================================================================
# netlist_models.sh          Cell models for netlist simulation
# ============================================================================

set -eu

if [ $# -lt 2 ] || [ $# -gt 3 ] || { [ $# -eq 3 ] && [ "$3" != "--timed" ]; }; then
  echo "usage: netlist_models.sh PLATFORM_DIR OUT_DIR [--timed]" >&2
  exit 2
fi

models=$1/verilog/stdcell
out=$2
timed=${3:-}

for file in "$models"/empty.v "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v; do
  if [ ! -f "$file" ]; then
    echo "netlist_models: $file is missing" >&2
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Primitives
# ----------------------------------------------------------------------------

# The simulator must see each primitive before a cell instantiates it, so the
# primitives go into a file of their own, read first.
awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' \
  "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$out/primitives.v"

# ----------------------------------------------------------------------------
# Cells in every threshold flavour
# ----------------------------------------------------------------------------

# The kit models only its RVT cells. LVT and SLVT cells have the same
# function, so each gets a copy of its RVT model under its own name.
#
# Flop and latch outputs get 10 ps of delay. Without it, a flop behind more
# clock buffers than its neighbour on the chain samples the neighbour's new
# value, because every gate of a netlist simulated without timing switches in
# zero time. Timed models leave it out, since their delays come from SDF.
output_delay='s/^\([[:space:]]*\)buf (\(QN\{0,1\}\), /\1buf #(0.01) (\2, /'
if [ "$timed" = "--timed" ]; then
  output_delay=
fi

for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" |
      sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" -e "$output_delay" \
      > "$out/${vt}_$(basename "$file")"
  done
done

# Fill, tap and decap cells have no function. The kit lists them in RVT
# only, and the fill step also uses the LVT and SLVT fillers.
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$models"/empty.v
done > "$out/physical_cells.v"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

{
  echo "$out/primitives.v"
  echo "$out/physical_cells.v"
  for vt in R L SL; do
    ls "$out/${vt}"_asap7sc7p5t_*.v
  done
} > "$out/cells.f"

count=$(grep -h -c '^module' $(cat "$out/cells.f") | awk '{ n += $1 } END { print n }')
echo "netlist_models: $count cell models in $out/cells.f"

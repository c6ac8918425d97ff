#!/bin/sh
# ============================================================================
# check_clock_controller.sh  Clock controller pulse and mode change check
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
controller=$root/rtl/wdp_clock_controller.sv
seed=1

# A test case replaces the controller source
while [ $# -gt 0 ]; do
  case $1 in
    --case) controller=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "usage: check_clock_controller.sh [--case FILE] [--seed N]" >&2; exit 2 ;;
  esac
done

simulate=${SIMULATE:-$root/tools/simulate.sh}
out=${BUILD_DIR:-$root/build}/clock_controller
mkdir -p "$out"

# Sources
filelist=$out/files.f
cat > "$filelist" <<LIST
$root/model/ICGx2_ASAP7_75t_SL.sv
$root/model/OR2x4_ASAP7_75t_SL.sv
$root/rtl/wdp_sync.sv
$root/rtl/wdp_clock_gate.sv
$controller
$root/tb/wdp_clock_controller_tb.sv
LIST

# Runs
# Both fast clock periods, each from power-up in every mode. The first run of
# each starts from X, the others from random register states.
failed=0
for period_fs in 1000000 937500; do
  for start in func shift capture; do
    for run in 0 1 2 3; do
      run_seed=$((seed + run))
      random=
      label="four-state"
      if [ $run -gt 0 ]; then
        random="--random-start wdp_clock_controller"
        label="random start $run_seed"
      fi
      log=$out/pll_${period_fs}fs_${start}_${run}.log
      "$simulate" $random wdp_clock_controller_tb "$run_seed" "$filelist" \
        +pll_period_fs=$period_fs +start=$start +seed=$run_seed > "$log" 2>&1
      status=$?

      # A run that ends without its verdict line has failed.
      if [ $status -eq 0 ] && grep -q "^CLOCK CONTROLLER PASS" "$log"; then
        echo "pass  pll ${period_fs} fs, power-up in $start, $label"
      else
        echo "FAIL  pll ${period_fs} fs, power-up in $start, $label (exit $status, $log)"
        grep -m 5 -i -E "error|fail" "$log" | sed 's/^/      /'
        failed=1
      fi
    done
  done
done

if [ $failed -ne 0 ]; then
  echo "check_clock_controller: FAIL ($controller)"
  exit 1
fi
echo "check_clock_controller: PASS ($controller)"

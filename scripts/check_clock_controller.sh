#!/bin/sh
# ============================================================================
# check_clock_controller.sh  Clock controller pulse and mode change check
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
controller=$root/rtl/wdp_clock_controller.sv
netlist=
sdf=
probes=
seed=1
states=
dfi_periods=

# A test case replaces the controller source. A netlist replaces it with the
# controllers' cells cut from that netlist. SDF delays time the netlist cut,
# which then also holds the clock tree paths to the registers of a probe list.
# Timed runs must also be given the dfi periods in fs, because a layout is
# timed only at the periods that it was built for.
absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}
usage="usage: check_clock_controller.sh [--case FILE | --netlist FILE [--sdf FILE --probes FILE]] [--dfi-periods 'FS ...'] [--seed N] [--states 'BITS ...']"
while [ $# -gt 0 ]; do
  case $1 in
    --case)        controller=$(absolute "$2"); shift 2 ;;
    --netlist)     netlist=$(absolute "$2"); shift 2 ;;
    --sdf)         sdf=$(absolute "$2"); shift 2 ;;
    --probes)      probes=$(absolute "$2"); shift 2 ;;
    --dfi-periods) dfi_periods=$2; shift 2 ;;
    --seed)        seed=$2; shift 2 ;;
    --states)      states=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if { [ -n "$sdf" ] || [ -n "$probes" ]; } && { [ -z "$sdf" ] || [ -z "$probes" ] || [ -z "$netlist" ] || [ -z "$dfi_periods" ]; }; then
  echo "$usage" >&2
  exit 2
fi
dfi_periods=${dfi_periods:-"750000 833300 937500 1000000"}
for period_fs in $dfi_periods; do
  case $period_fs in
    *[!0-9]*) echo "check_clock_controller: dfi period $period_fs is not a whole number of fs" >&2; exit 2 ;;
  esac
done

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${BUILD_DIR:-$root/build}/clock_controller
timing=
if [ -n "$sdf" ]; then
  out=${BUILD_DIR:-$root/build}/clock_controller_timed
  simulate=${SIMULATE_TIMED:-$root/tools/simulate_timed.sh}
elif [ -n "$netlist" ]; then
  out=${BUILD_DIR:-$root/build}/clock_controller_netlist
  simulate=${SIMULATE_NETLIST:-$root/tools/simulate_netlist.sh}
else
  simulate=${SIMULATE:-$root/tools/simulate.sh}
fi
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "check_clock_controller: FAIL ($*)"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Controller name, clock period in fs, file list. The core controller runs at
# the PLL periods of both speed grades, and each controller also at those of
# the other, so that both periods are covered on every cut. Unless the
# caller gives its list, the dfi controller also runs at its own 937.5 ps
# and at the 750 ps of the 10,667 MT/s DFI grade.
controllers=
if [ -z "$netlist" ]; then
  cat > "$out/rtl.f" <<LIST
$root/model/ICGx2_ASAP7_75t_SL.sv
$root/model/OR2x4_ASAP7_75t_SL.sv
$root/rtl/wdp_sync.sv
$root/rtl/wdp_clock_gate.sv
$controller
$root/tb/wdp_clock_controller_tb.sv
LIST
  controllers="core:833300:$out/rtl.f core:1000000:$out/rtl.f"
  for period_fs in $dfi_periods; do
    controllers="$controllers dfi:$period_fs:$out/rtl.f"
  done
  source_name=$controller
else
  [ -f "$netlist" ] || fail "$netlist is missing"
  timed=
  probe_args=
  if [ -n "$sdf" ]; then
    [ -f "$sdf" ] || fail "$sdf is missing"
    [ -f "$probes" ] || fail "$probes is missing"
    timed=--timed
  fi
  "$root/scripts/netlist_models.sh" "$platform" "$out/models" $timed > "$out/models.log" 2>&1 ||
    fail "cell models: $(tail -n 1 "$out/models.log")"

  # Cut, port map and SDF of each controller, for the delays below
  set --
  for name in core dfi; do
    port_map="${name}_clk pll_clk shift_clk shift_clk test_mode test_mode scan_en scan_en test_occ_$name occ_enable"
    if [ -n "$sdf" ]; then
      probe_args="$probes $name"
    fi
    tclsh "$root/scripts/clock_controller_cells.tcl" "$netlist" "$out/models" "u_${name}_clock." u_clock_or \
      "$port_map" "$out/${name}_controller.v" $probe_args > "$out/${name}_cells.log" 2>&1 ||
      fail "$(tail -n 1 "$out/${name}_cells.log")"
    cat "$out/${name}_cells.log"
    set -- "$@" "$out/${name}_controller.v" "$port_map" "$out/$name.sdf"
    {
      if [ -n "$sdf" ]; then
        echo "+define+CLOCK_PROBES"
      fi
      echo "+define+CONTROLLER_CUT"
      echo "+incdir+$out/${name}_controller_start"
      cat "$out/models/cells.f"
      echo "$out/${name}_controller.v"
      echo "$root/tb/wdp_clock_controller_tb.sv"
    } > "$out/$name.f"
  done
  controllers="core:833300:$out/core.f core:1000000:$out/core.f"
  for period_fs in $dfi_periods; do
    controllers="$controllers dfi:$period_fs:$out/dfi.f"
  done
  source_name=$netlist

  # Both cuts take their delays from one pass over the block's SDF.
  if [ -n "$sdf" ]; then
    tclsh "$root/scripts/clock_controller_sdf.tcl" "$sdf" "$@" > "$out/sdf.log" 2>&1 ||
      fail "$(tail -n 1 "$out/sdf.log")"
    cat "$out/sdf.log"
    source_name="$netlist with $sdf"
  fi
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each controller at its own clock period, from power-up in every mode. Each
# stimulus seed runs from an unknown state and from eight start states drawn
# by flop name, which must all give the same clk_out from the settling edge.
# A list of start states, one binary digit per flop in the testbench's order,
# replaces the drawn ones.
stimuli="$seed $((seed + 1)) $((seed + 2))"
states=${states:-"x 1 2 3 4 5 6 7 8"}
jobs=$out/jobs.txt
: > "$jobs"
for entry in $controllers; do
  name=${entry%%:*}
  rest=${entry#*:}
  period_fs=${rest%%:*}
  filelist=${rest#*:}

  for start in func shift capture; do
    for stimulus in $stimuli; do
      for state in $states; do
        if [ "$state" = x ]; then
          start_args="+start_state=x"
        elif [ ${#state} -gt 1 ]; then
          start_args="+start_state=$state"
        else
          start_args="+start_state=random +start_seed=$((stimulus * 100 + state))"
        fi
        echo "$name $period_fs $start $stimulus $state $filelist $start_args" >> "$jobs"
      done
    done
  done
done

# Runs go four at a time, each on one thread.
cat > "$out/run_one.sh" <<'RUN'
name=$1 period_fs=$2 start=$3 stimulus=$4 state=$5 filelist=$6
shift 6
timing=
if [ -n "$sdf" ]; then
  timing="$out/$name.sdf wdp_clock_controller_tb.u_dut"
fi
log=$out/${name}_${period_fs}_${start}_${stimulus}_${state}.log
SIMULATE_BUILD_THREADS=1 "$simulate" $timing wdp_clock_controller_tb "$stimulus" "$filelist" \
  +pll_period_fs=$period_fs +start=$start +seed=$stimulus "$@" > "$log" 2>&1
echo "$?" > "$log.status"
RUN
export out sdf simulate
xargs -P 4 -L 1 sh "$out/run_one.sh" < "$jobs"

failed=0
while read -r name period_fs start stimulus state filelist rest; do
  log=$out/${name}_${period_fs}_${start}_${stimulus}_${state}.log
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  label="seed $stimulus, start state $state"
  [ "$state" = x ] && label="seed $stimulus, unknown start state"

  # A run that ends without its verdict line has failed.
  if [ "$status" = 0 ] && grep -q "^CLOCK CONTROLLER PASS" "$log"; then
    echo "pass  $name, pll ${period_fs} fs, power-up in $start, $label"
  else
    echo "FAIL  $name, pll ${period_fs} fs, power-up in $start, $label (exit $status, $log)"
    grep -m 5 -i -E "error|fail" "$log" | sed 's/^/      /'
    failed=1
  fi
done < "$jobs"

# Same seed, same clk_out from the settling edge, whatever the start state
awk -v out="$out" '
  {
    file = out "/" $1 "_" $2 "_" $3 "_" $4 "_" $5 ".log"
    group = $1 " " $2 " " $3 " " $4
    signature = ""
    edge = ""
    while ((getline line < file) > 0) {
      if (line ~ /^SIGNATURE /) { split(line, word, " "); signature = word[2] " " word[4] }
      if (line ~ /power-up in .*pins sampled at pll_clk edge/) {
        sub(/.*pins sampled at pll_clk edge /, "", line); sub(/,.*/, "", line); edge = line
      }
    }
    close(file)
    if (signature == "") { print "FAIL  " file " gave no signature"; bad = 1; next }
    if (!(group in first)) { first[group] = signature; order[++count] = group }
    else if (first[group] != signature) { differ[group]++ }
    states[group]++
    low[group] = (low[group] == "" || edge + 0 < low[group] + 0) ? edge : low[group]
    high[group] = (high[group] == "" || edge + 0 > high[group] + 0) ? edge : high[group]
  }
  END {
    for (i = 1; i <= count; i++) {
      group = order[i]
      split(group, part, " ")
      verdict = (group in differ) ? "FAIL " : "same "
      printf "%s %s, pll %s fs, power-up in %s, seed %s: pins sampled at edge %s%s, clk_out from the settling edge %s over %d start states\n",
             verdict, part[1], part[2], part[3], part[4], low[group], (low[group] == high[group]) ? "" : " to " high[group],
             (group in differ) ? "differs in " differ[group] " of them" : "the same", states[group]
      if (group in differ) bad = 1
    }
    exit bad
  }
' "$jobs" > "$out/settling.txt" || failed=1
cat "$out/settling.txt"

# ----------------------------------------------------------------------------
# Results table
# ----------------------------------------------------------------------------

# Every window of every run is folded into one row per controller, case,
# shift_clk style and capture enable. Power-up cases go last.
for entry in $controllers; do
  name=${entry%%:*}
  rest=${entry#*:}
  period_fs=${rest%%:*}
  unit="$name/$(awk -v fs="$period_fs" 'BEGIN { printf "%g", fs / 1000 }')ps"
  cat "$out/${name}_${period_fs}"_func_*.log "$out/${name}_${period_fs}"_shift_*.log \
      "$out/${name}_${period_fs}"_capture_*.log |
    sed -n "s#^\\(WINDOW\\|RUN\\) #$unit \\1 #p"
done > "$out/windows.txt"

awk '
  function field(key,    i) {
    for (i = 3; i <= NF; i++)
      if (index($i, key "=") == 1)
        return substr($i, length(key) + 2)
    return ""
  }
  function lower(old, new) { return (old == "" || new + 0 < old + 0) ? new : old }
  function upper(old, new) { return (old == "" || new + 0 > old + 0) ? new : old }
  function span(low, high) { return (low == "") ? "--" : (low == high) ? low : low " to " high }
  {
    name = $0
    sub(/^.* case=/, "", name)
    sub(/ [0-9]+$/, "", name)
    key = name SUBSEP field("shift_clk") SUBSEP field("occ")
    unit = key SUBSEP $1
    if (!(key in rank)) {
      rank[key] = (name ~ /^every pulse/) ? 2000 + count : (name ~ /^power-up/) ? 1000 + count : count
      order[++count] = key
    }
    if (!($1 in seen)) {
      seen[$1] = 1
      names[++controllers] = $1
    }
    windows[unit]++
    errors[key] += field("errors")
    if ($2 == "WINDOW") {
      pll_low[unit] = lower(pll_low[unit], field("pll"))
      pll_high[unit] = upper(pll_high[unit], field("pll"))
      due_low[key] = lower(due_low[key], field("pll_min"))
      due_high[key] = upper(due_high[key], field("pll_max"))
      shift_low[key] = lower(shift_low[key], field("shift"))
      shift_high[key] = upper(shift_high[key], field("shift"))
    }
    if (field("high") != "--") high[unit] = lower(high[unit], field("high"))
    if (field("low") != "--") low[unit] = lower(low[unit], field("low"))
  }
  END {
    rule = sprintf("%-40s %-9s %-3s %-10s", "========================================", "=========", "===", "==========")
    head = sprintf("%-40s %-9s %-3s %-10s", "Case", "shift_clk", "occ", "Allowed")
    for (c = 1; c <= controllers; c++) {
      rule = rule sprintf(" %-7s %-11s %-6s %-6s", "=======", "===========", "======", "======")
      head = head sprintf(" %-7s %-11s %-6s %-6s", "Windows", names[c] " pulses", "High %", "Low %")
    }
    rule = rule " ====== ======"
    head = head " Shift  Errors"
    print rule
    print head
    print rule
    for (pass = 0; pass < 3; pass++) {
      for (i = 1; i <= count; i++) {
        key = order[i]
        if (int(rank[key] / 1000) != pass) continue
        split(key, part, SUBSEP)
        line = sprintf("%-40s %-9s %-3s %-10s", part[1], part[2], part[3], span(due_low[key], due_high[key]))
        for (c = 1; c <= controllers; c++) {
          unit = key SUBSEP names[c]
          line = line sprintf(" %-7d %-11s %-6s %-6s", windows[unit], span(pll_low[unit], pll_high[unit]),
                              (unit in high) ? high[unit] : "--", (unit in low) ? low[unit] : "--")
        }
        line = line sprintf(" %-6s %-6d", span(shift_low[key], shift_high[key]), errors[key])
        sub(/ +$/, "", line)
        print line
      }
    }
    print rule
  }
' "$out/windows.txt" > "$out/results.txt" || fail "the results table could not be written"

# A window line that the table did not take, or a run without its RUN line,
# leaves the table incomplete.
runs=$(grep -c '^[^ ]* RUN ' "$out/windows.txt")
expected_runs=$(wc -l < "$jobs")
if [ "$runs" -ne "$expected_runs" ]; then
  echo "FAIL  $runs of $expected_runs runs reported their pulses"
  failed=1
fi

echo
echo "Clock controller results ($source_name):"
cat "$out/results.txt"
echo

# ----------------------------------------------------------------------------
# Probe table
# ----------------------------------------------------------------------------

# The shortest phases at each controller output and register clock pin,
# apart for windows of PLL pulses and of shift pulses. A run that reports no
# phase at one of its probes leaves the check undone.
if [ -n "$sdf" ]; then
  awk '
    function field(key,    i) {
      for (i = 3; i <= NF; i++)
        if (index($i, key "=") == 1)
          return substr($i, length(key) + 2)
      return ""
    }
    function lower(old, new) { return (old == "" || new + 0 < old + 0) ? new : old }
    function shown(value) { return (value == "") ? "--" : value }
    FNR == NR {
      if ($0 !~ /^#/ && NF == 4) {
        gsub(/[{}]/, "", $3)
        pin[$1, $2] = $3
        arrival[$1, $2] = $4
      }
      next
    }
    {
      if (!($1 in seen)) {
        seen[$1] = 1
        names[++controllers] = $1
      }
      source = ""
      if ($2 == "WINDOW" && field("pll") > 0 && field("shift") == 0)
        source = "pll"
      if ($2 == "WINDOW" && field("shift") > 0 && field("pll") == 0)
        source = "shift"
      for (p = 1; p <= 3; p++) {
        probe = (p == 1) ? "output" : (p == 2) ? "early" : "late"
        prefix = (p == 1) ? "" : probe "_"
        high = field(prefix "high")
        low = field(prefix "low")
        if ($2 == "RUN" && (high !~ /^[0-9.]+$/ || low !~ /^[0-9.]+$/))
          missing++
        if (source != "" && high ~ /^[0-9.]+$/)
          shortest[$1, probe, source, "high"] = lower(shortest[$1, probe, source, "high"], high)
        if (source != "" && low ~ /^[0-9.]+$/)
          shortest[$1, probe, source, "low"] = lower(shortest[$1, probe, source, "low"], low)
      }
    }
    END {
      rule = "============ ======= ====================================================== ========== ====== ====== ====== ======"
      print rule
      printf "%-12s %-7s %-54s %-10s %-13s %s\n", "Controller", "Probe", "Pin", "Arrival", "PLL", "Shift"
      printf "%-12s %-7s %-54s %-10s %-6s %-6s %-6s %s\n", "", "", "", "ps", "High %", "Low %", "High %", "Low %"
      print rule
      for (c = 1; c <= controllers; c++) {
        name = names[c]
        base = name
        sub(/\/.*/, "", base)
        for (p = 1; p <= 3; p++) {
          probe = (p == 1) ? "output" : (p == 2) ? "early" : "late"
          where = (p == 1) ? "u_" base "_clock.u_clock_or/Y" : pin[base, probe]
          printf "%-12s %-7s %-54s %-10s %-6s %-6s %-6s %s\n", name, probe, where,
                 (p == 1) ? "--" : arrival[base, probe],
                 shown(shortest[name, probe, "pll", "high"]), shown(shortest[name, probe, "pll", "low"]),
                 shown(shortest[name, probe, "shift", "high"]), shown(shortest[name, probe, "shift", "low"])
        }
      }
      print rule
      printf "Arrival: late rise at the pin in func, from the probe list. Limit: 45%% for every phase.\n"
      exit (missing > 0)
    }
  ' "$probes" "$out/windows.txt" > "$out/probes.txt"
  status=$?
  echo "Register clock pins below the controllers:"
  cat "$out/probes.txt"
  echo
  if [ $status -ne 0 ]; then
    echo "FAIL  a run reported no phase at one of its probes"
    failed=1
  fi
fi

if [ $failed -ne 0 ]; then
  echo "check_clock_controller: FAIL ($expected_runs runs, $source_name)"
  exit 1
fi
echo "check_clock_controller: PASS ($expected_runs runs, $source_name)"

#!/usr/bin/env bash
# Clock switchover check of clk_core

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/scripts/switchover
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

usage="usage: $0 [--netlist FILE [--sdf FILE] [--corner NAME]] [--period-a NS] [--seed N] [--switches N]
       [--report FILE] [--work DIR] [--bad]"
netlist=""
sdf=""
corner=""
period_a=11.111
seed=1
switches=100
report=""
work_root=""
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --sdf) sdf=$(realpath -m "$2"); shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --period-a) period_a=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --switches) switches=$2; shift 2 ;;
    --report) report=$(realpath -m "$2"); shift 2 ;;
    --work) work_root=$(realpath -m "$2"); shift 2 ;;
    --bad) bad=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if ! [[ $period_a =~ ^[0-9]*\.?[0-9]+$ ]] || ! awk -v period="$period_a" 'BEGIN {exit !(period > 0)}'; then
  echo "$usage" >&2
  exit 2
fi

# A work folder of its own also keeps the default report out of build/reports.
checks=${work_root:-$repo/build/checks/switchover}
if [ $bad -eq 1 ]; then
  work=$checks/bad
elif [ -n "$netlist" ]; then
  work=$checks/netlist${corner:+_$corner}
else
  work=$checks/rtl
fi
if [ $bad -eq 1 ] || [ -n "$work_root" ]; then
  report=${report:-$work/switchover.rpt}
else
  report=${report:-$repo/build/reports/switchover.rpt}
fi
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# A run that stops early leaves a failing report, never an old one.
fail() {
  printf 'Clock switchover of clk_core\n\nProblem: %s\nVerdict: FAIL\n' "$*" > "$report"
  echo "switchover: FAIL, $*"
  exit 1
}

if [ $bad -eq 1 ] && [ -n "$netlist" ]; then
  fail "--bad works on the RTL only"
fi
if [ -n "$sdf" ] && [ -z "$netlist" ]; then
  fail "an SDF needs its netlist"
fi
files=$work/files.f
options=(--seed "$seed" +seed="$seed" +switches="$switches" +period_a="$period_a")

# RTL of the mux and the kit cells that it instantiates
if [ -z "$netlist" ]; then
  source_name="RTL"
  time_limit=600
  mux=$repo/rtl/rxdsp_clock_mux.sv
  if [ $bad -eq 1 ]; then
    # Each side may open without waiting for the other to close, so both
    # gated clocks can reach the OR together.
    source_name="RTL with a broken handover (bad input)"
    mux=$work/rxdsp_clock_mux.sv
    sed -e 's/assign request_a = !select && !open_b_q;/assign request_a = !select;/' \
        -e 's/assign request_b = select && !open_a_q;/assign request_b = select;/' \
        "$repo/rtl/rxdsp_clock_mux.sv" > "$mux"
    grep -q 'assign request_a = !select;' "$mux" && grep -q 'assign request_b = select;' "$mux" \
      || fail "the bad input could not be made: the handover lines have changed"
  fi
  for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$mux"; do
    [ -f "$file" ] || fail "missing $file"
  done
  cat > "$files" <<EOF
-DFUNCTIONAL
-DUNIT_DELAY=
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$repo/rtl/rxdsp_sync.sv
$repo/rtl/rxdsp_reset_sync.sv
$repo/rtl/rxdsp_clock_select.sv
$repo/rtl/rxdsp_clock_gate.sv
$mux
$here/mux_harness.sv
$here/switchover_tb.sv
EOF

# a netlist of the mux alone or of the whole block
else
  time_limit=3600
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  [ -z "$sdf" ] || [ -f "$sdf" ] || fail "missing SDF $sdf"
  source_name="netlist $netlist"
  if [ -n "$sdf" ]; then
    source_name="$source_name with SDF $sdf${corner:+ at corner $corner}"
  fi
  {
    # Without delays, flops take 1 ns from clock to output so that the
    # clock tree's buffers settle first.
    if [ -z "$sdf" ]; then
      echo "-DFUNCTIONAL"
      echo "-DUNIT_DELAY=#1"
    else
      echo "-DUNIT_DELAY="
    fi
    echo "+incdir+$work"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
  } > "$files"
  if grep -Eq '^\s*module\s+rxdsp\s*\(' "$netlist"; then
    python3 "$here/netlist_probes.py" "$netlist" "$work/probes.svh" || fail "no probes in the netlist"
    for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
      echo "$macros/$macro.v" >> "$files"
    done
    printf '%s\n' "$repo/rtl/rxdsp_pkg.sv" "$netlist" "$here/top_harness.sv" >> "$files"
  elif grep -Eq '^\s*module\s+rxdsp_clock_mux\s*\(' "$netlist"; then
    printf '%s\n' "$netlist" "$here/mux_harness.sv" >> "$files"
  else
    fail "the netlist holds neither rxdsp nor rxdsp_clock_mux"
  fi
  echo "$here/switchover_tb.sv" >> "$files"
  if [ -n "$sdf" ]; then
    # Timing checks stay off, since a synchronizer's first stage samples
    # another clock's signal and would go unknown at every setup violation.
    options+=(+sdf="$sdf" --no-timing-checks)
  else
    options+=(--zero-delay)
  fi
fi

# simulation
"$repo/tools/simulate.sh" "$files" switchover_tb --time-limit "$time_limit" "${options[@]}" \
  > "$work/simulation.log" 2>&1
status=$?
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "the simulation ran out of time after $time_limit s, see $work/simulation.log"
fi

# report
python3 "$here/switchover_report.py" "$work/simulation.log" "$report" --switches "$switches" \
  --source "$source_name" --seed "$seed" --period-a "$period_a" --simulator-status "$status" ${sdf:+--delays}
verdict=$?
echo "switchover: report $report, log $work/simulation.log"
exit $verdict

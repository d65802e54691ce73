#!/usr/bin/env bash
# Clock gate check: phase of every gated clock, and lane clocks stopped outside passes

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/scripts/clock_gates

usage="usage: $0 [--bad inverted|open] [--report FILE]"
bad=""
report=""
while [ $# -gt 0 ]; do
  case $1 in
    --bad) bad=$2; shift 2 ;;
    --report) report=$(realpath -m "$2"); shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

work=$repo/build/checks/clock_gates/${bad:-rtl}
report=${report:-$([ -n "$bad" ] && echo "$work/clock_gates.rpt" || echo "$repo/build/reports/clock_gates.rpt")}
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# A run that stops early leaves a failing report, never an old one.
fail() {
  printf 'Clock gates of rxdsp\n\nProblem: %s\nVerdict: FAIL\n' "$*" > "$report"
  echo "clock_gates: FAIL, $*"
  exit 1
}

# RTL in the order of design.json, or a copy with a planted fault (bad input)
rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$repo/design.json") \
  || fail "cannot read the RTL list of design.json"
source_name="RTL"
rtl=$work/rtl
mkdir -p "$rtl"
for file in $rtl_files; do
  [ -f "$repo/$file" ] || fail "missing $file"
  cp "$repo/$file" "$rtl/"
done
case $bad in
  "") ;;
  inverted)
    # every gate cell clocked by the inverse of its unit's clock
    source_name="RTL with inverted clock pins on the gate cells (bad input)"
    sed -i 's/\.CLK(clk),/.CLK(!clk),/' "$rtl/rxdsp_clock_gate.sv"
    grep -q '\.CLK(!clk),' "$rtl/rxdsp_clock_gate.sv" || fail "the bad input could not be made: the cell's clock line has changed"
    ;;
  open)
    # lane gates held open
    source_name="RTL with the lanes' clock gates held open (bad input)"
    sed -i 's/assign gate_en = start | in_pass_q | (drain_q != 3.d0) | !rst_n;/assign gate_en = 1'"'"'b1;/' "$rtl/rxdsp_lane.sv"
    grep -q "assign gate_en = 1'b1;" "$rtl/rxdsp_lane.sv" || fail "the bad input could not be made: the lane's enable line has changed"
    ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

sources=("$here/models.sv")
for file in $rtl_files; do
  sources+=("$rtl/$(basename "$file")")
done
sources+=("$here/monitors.sv" "$repo/tb/rxdsp_tb.sv")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module rxdsp_tb --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "the bench did not build (see $work/build.log)"

# The workload ends idle after its passes. The scan run takes clk_scan
# through side A of the mux and both stages.
runs=("test=workload +seed=1" "test=scan +seed=12 +test_mode")
summary=""
status=0
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#test=}
  log=$work/$name.log
  (cd "$repo" && timeout 600 "$work/obj/bench" +$run +period_ns=11.111) > "$log" 2>&1
  code=$?
  lanes=$(grep -c '^CHECK .*u_lane_monitor: [1-9][0-9]* gated edges' "$log")
  if [ $code -ne 0 ] || ! tail -20 "$log" | grep -q '^BENCH PASS' || grep -q -E 'BENCH FAIL|%Error|ERROR' "$log"; then
    verdict=FAIL
  elif [ "$lanes" -ne 5 ]; then
    verdict="FAIL (monitors bound to $lanes lanes with edges, not 5)"
  else
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || status=1
  first=$(grep -m1 -E '%Error|ERROR|BENCH FAIL' "$log")
  summary+=$(printf '%-10s %s%s' "$name" "$verdict" "${first:+, $first}")$'\n'
done

{
  printf 'Clock gates of rxdsp\n\n'
  printf 'Source: %s\n' "$source_name"
  printf 'Each gated clock rises only with its own clock, and each lane clock runs\n'
  printf 'only from a first marker to the edge that clears its dump.\n\n'
  printf '%s\n' "$summary"
  [ $status -eq 0 ] && printf 'Verdict: PASS\n' || printf 'Verdict: FAIL\n'
} > "$report"
cat "$report"
exit $status

#!/usr/bin/env bash
# Clock gate check: phase of every gated clock, lane clocks stopped outside
# passes, and in revision 2 table port clocks that run only on access

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/scripts/clock_gates

usage="usage: $0 [--design rxdsp|rxdsp-r2] [--bad inverted|open|table_open] [--report FILE]"
design=rxdsp
bad=""
report=""
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --bad) bad=$2; shift 2 ;;
    --report) report=$(realpath -m "$2"); shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

# design settings
# Revision 2 adds the gated table wrappers, whose monitor is bound only when
# TABLE_GATES is defined.
case $design in
  rxdsp)
    description=$repo/design.json
    bench=$repo/tb/rxdsp_tb.sv
    suffix=""
    defines=()
    ;;
  rxdsp-r2)
    description=$repo/designs/rxdsp-r2.json
    bench=$repo/build/r2/source/tb/rxdsp_tb.sv
    suffix=-r2
    defines=(+define+TABLE_GATES)
    ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

case $bad in
  ""|inverted|open) ;;
  table_open)
    [ "$design" = rxdsp-r2 ] || { echo "$0: --bad table_open needs --design rxdsp-r2" >&2; exit 2; }
    ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

work=$repo/build/checks$suffix/clock_gates/${bad:-rtl}
report=${report:-$([ -n "$bad" ] && echo "$work/clock_gates.rpt" || echo "$repo/build/reports$suffix/clock_gates.rpt")}
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# A run that stops early leaves a failing report, never an old one.
fail() {
  printf 'Clock gates of %s\n\nProblem: %s\nVerdict: FAIL\n' "$design" "$*" > "$report"
  echo "clock_gates: FAIL, $*"
  exit 1
}

# RTL in the order of the design's description, or a copy with a planted
# fault (bad input)
[ "$design" = rxdsp ] || [ -f "$repo/build/r2/source/patched.txt" ] || fail "no patched source in build/r2/source (make r2-source)"
rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$description") \
  || fail "cannot read the RTL list of $(basename "$description")"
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
  table_open)
    # port 1 gates of both error tables held open
    source_name="RTL with port 1 clock gates of the error tables held open (bad input)"
    sed -i 's/\.enable(!csb1),/.enable(1'"'"'b1),/' "$rtl/rxdsp_sram_512_gated.sv"
    grep -q "\.enable(1'b1)," "$rtl/rxdsp_sram_512_gated.sv" || fail "the bad input could not be made: the wrapper's enable line has changed"
    ;;
esac

sources=("$here/models.sv")
for file in $rtl_files; do
  sources+=("$rtl/$(basename "$file")")
done
[ -f "$bench" ] || fail "missing ${bench#$repo/}"
sources+=("$here/monitors.sv" "$bench")

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT "${defines[@]}" \
  --top-module rxdsp_tb --Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "the bench did not build (see $work/build.log)"

# The workload ends idle after its passes. The scan run takes clk_scan
# through side A of the mux and both stages.
runs=("test=workload +seed=1" "test=scan +seed=12 +test_mode")

# table ports of revision 2
# Port 0 carries the prefetch and host writes, which every run makes. Port 1
# carries host read-back only, which the workload never makes, so regs is
# added to read all three tables back.
table_ports=()
declare -A read_back=()
if [ "$design" = rxdsp-r2 ]; then
  runs+=("test=regs +seed=2 +verilator+rand+reset+2 +verilator+seed+2")
  table_ports=("u_error_table[0].u_buffer 0" "u_error_table[1].u_buffer 0" "u_phase_table 0"
               "u_error_table[0].u_buffer 1" "u_error_table[1].u_buffer 1" "u_phase_table 1")
  read_back=([workload]="" [scan]="u_phase_table" [regs]="u_error_table[0].u_buffer u_error_table[1].u_buffer u_phase_table")
fi

# a port needs edges in a run that accesses it
needed() {
  local run=$1 instance=${2% *} port=${2##* }
  [ "$port" = 0 ] || [[ " ${read_back[$run]} " == *" $instance "* ]]
}

summary=""
status=0
declare -A edges=()
for run in "${runs[@]}"; do
  name=${run%% *}
  name=${name#test=}
  log=$work/$name.log
  (cd "$repo" && timeout 600 "$work/obj/bench" +$run +period_ns=11.111) > "$log" 2>&1
  code=$?
  lanes=$(grep -c '^CHECK .*u_lane_monitor: [1-9][0-9]* gated edges' "$log")

  # table ports without the edges that the run needs
  while read -r instance port count; do
    edges["$name,$instance $port"]=$count
  done < <(sed -n 's/^CHECK [^.]*\.[^.]*\.\(.*\)\.u_table_monitor: port \([01]\), \([0-9]*\) gated edges$/\1 \2 \3/p' "$log")
  bound=$(grep -c '^CHECK .*u_table_monitor: port' "$log")
  idle=""
  for table_port in "${table_ports[@]}"; do
    if needed "$name" "$table_port" && [ "${edges[$name,$table_port]:-0}" -eq 0 ]; then
      idle+="${idle:+, }$table_port"
    fi
  done

  if [ $code -ne 0 ] || ! tail -20 "$log" | grep -q '^BENCH PASS' || grep -q -E 'BENCH FAIL|%Error|ERROR' "$log"; then
    verdict=FAIL
  elif [ "$lanes" -ne 5 ]; then
    verdict="FAIL (monitors bound to $lanes lanes with edges, not 5)"
  elif [ "$bound" -ne ${#table_ports[@]} ]; then
    verdict="FAIL (monitors bound to $bound table ports, not ${#table_ports[@]})"
  elif [ -n "$idle" ]; then
    verdict="FAIL (no gated edges on $idle)"
  else
    verdict=PASS
  fi
  [ "$verdict" = PASS ] || status=1
  first=$(grep -m1 -E '%Error|ERROR|BENCH FAIL' "$log")
  summary+=$(printf '%-10s %s%s' "$name" "$verdict" "${first:+, $first}")$'\n'
done

{
  printf 'Clock gates of %s\n\n' "$design"
  printf 'Source: %s\n' "$source_name"
  if [ ${#table_ports[@]} -eq 0 ]; then
    printf 'Each gated clock rises only with its own clock, and each lane clock runs\n'
    printf 'only from a first marker to the edge that clears its dump.\n\n'
  else
    printf 'Each gated clock rises only with its own clock, each lane clock runs only\n'
    printf 'from a first marker to the edge that clears its dump, and each table port\n'
    printf 'clock rises at exactly the clock edges where the port is selected or\n'
    printf 'scan_en is high.\n\n'
  fi
  printf '%s\n' "$summary"
  if [ ${#table_ports[@]} -gt 0 ]; then
    printf 'Gated edges of the table ports\n\n'
    printf '%-28s' "Port"
    for run in "${runs[@]}"; do
      name=${run%% *}
      printf '%12s' "${name#test=}"
    done
    printf '\n'
    for table_port in "${table_ports[@]}"; do
      printf '%-28s' "$table_port"
      for run in "${runs[@]}"; do
        name=${run%% *}
        name=${name#test=}
        count=${edges[$name,$table_port]:--}
        needed "$name" "$table_port" || count="($count)"
        printf '%12s' "$count"
      done
      printf '\n'
    done
    printf '\nEvery port 0 must have edges in every run. Port 1 is used only for host\n'
    printf 'read-back, so it must have edges only where the run reads the table back:\n'
    printf 'the phase table in scan and all three tables in regs. The workload reads\n'
    printf 'no table back. Counts in parentheses need no edges, and a dash marks a\n'
    printf 'run that stopped before its counts.\n\n'
  fi
  [ $status -eq 0 ] && printf 'Verdict: PASS\n' || printf 'Verdict: FAIL\n'
} > "$report"
cat "$report"
exit $status

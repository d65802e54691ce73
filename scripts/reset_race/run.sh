#!/usr/bin/env bash
# Reset race check of the routed rxdsp netlist with delays

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/scripts/reset_race
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
all_cases="fifo write table clk_sel count"

usage="usage: $0 --netlist FILE --sdf FILE [--corner NAME] [--step NS] [--cases \"$all_cases\"]
       [--report FILE] [--work DIR] [--jobs N]"
netlist=""
sdf=""
corner=""
step=0.05
cases=$all_cases
report=""
work=""
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --sdf) sdf=$(realpath -m "$2"); shift 2 ;;
    --corner) corner=$2; shift 2 ;;
    --step) step=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --report) report=$(realpath -m "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$netlist" ] || [ -z "$sdf" ] || ! [[ $jobs =~ ^[1-4]$ ]] || ! [[ $step =~ ^[0-9]*\.?[0-9]+$ ]] \
   || ! awk -v step="$step" 'BEGIN {exit !(step >= 0.01 && step <= 5)}'; then
  echo "$usage" >&2
  exit 2
fi
for name in $cases; do
  [[ " $all_cases " == *" $name "* ]] || { echo "$usage" >&2; exit 2; }
done

work=${work:-$repo/build/checks/reset_race}${corner:+/$corner}
report=${report:-$work/reset_race.rpt}
rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"

# A run that stops early leaves a failing report, never an old one.
fail() {
  printf 'Reset race of rxdsp\n\nProblem: %s\nVerdict: FAIL\n' "$*" > "$report"
  echo "reset_race: FAIL, $*"
  exit 1
}

[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$sdf" ] || fail "missing SDF $sdf"
grep -Eq '^\s*module\s+rxdsp\s*\(' "$netlist" || fail "the netlist holds no module rxdsp"
python3 "$here/race_probes.py" "$netlist" "$work/probes.svh" > "$work/probes.log" 2>&1 \
  || fail "the netlist lacks flops that the bench watches, see $work/probes.log"

# The macros' models print every access unless VERBOSE is cleared, so a
# run-time copy is used.
models=()
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$macros/$name.v" > "$work/$name.v"
  grep -q 'parameter VERBOSE = 0 ;' "$work/$name.v" || fail "the VERBOSE line of $name.v has changed"
  models+=("$work/$name.v")
done

files=$work/files.f
{
  echo "-DUNIT_DELAY="
  echo "+incdir+$work"
  printf '%s\n' "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}" \
    "$repo/rtl/rxdsp_pkg.sv" "$netlist" "$repo/tb/rxdsp_reset_race_tb.sv"
} > "$files"

# Each case's offsets are dealt out over the jobs, the fill of the FIFO
# taking longest. Timing checks stay off, since every synchronizer's first
# stage samples a signal of another clock and would go unknown at each
# setup violation.
time_limit=2700
simulate() {
  local name=$1 part=$2
  "$repo/tools/simulate.sh" "$files" rxdsp_reset_race_tb --time-limit "$time_limit" --no-timing-checks \
    +sdf="$sdf" +case="$name" +step="$step" +part="$part" +parts="$jobs" > "$work/${name}_$part.log" 2>&1
  echo $? > "$work/${name}_$part.status"
}

echo "reset_race: $jobs jobs, step $step ns, netlist $netlist, SDF $sdf"
start=$SECONDS
for name in fifo count write table clk_sel; do
  [[ " $cases " == *" $name "* ]] || continue
  for ((part = 0; part < jobs; part++)); do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    simulate "$name" "$part" &
  done
done
wait
elapsed=$((SECONDS - start))

# report
python3 "$here/race_report.py" --work "$work" --report "$report" --cases "$cases" --step "$step" --parts "$jobs" \
  --netlist "$netlist" --sdf "$sdf" --corner "${corner:-unnamed}" --seconds "$elapsed" --time-limit "$time_limit"
verdict=$?
echo "reset_race: report $report, logs in $work"
exit $verdict

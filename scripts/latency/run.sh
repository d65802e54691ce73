#!/usr/bin/env bash
# Latency check of rxdsp on the RTL, over a sweep of clock phases

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/scripts/latency
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

usage="usage: $0 [--phases N] [--jobs N] [--work DIR] [--bad]"
phases=12
jobs=1
checks=$repo/build/checks/latency
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --phases) phases=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --work) checks=$(realpath -m "$2"); shift 2 ;;
    --bad) bad=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if ! [[ $phases =~ ^[1-9][0-9]*$ ]] || ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
  echo "$usage" >&2
  exit 2
fi

fail() {
  echo "latency: FAIL, $*"
  exit 1
}

work=$checks/rtl$([ $bad -eq 1 ] && echo _bad)
rm -rf "$work"
mkdir -p "$work"
files=$work/files.f

# kit cells, SRAM models, then the RTL in the order of design.json
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing $file"
done
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json") \
  || fail "no file list in design.json"
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
} > "$files"
while read -r file; do
  [ -f "$repo/$file" ] || fail "missing $repo/$file"
  echo "$repo/$file" >> "$files"
done <<< "$rtl_files"
echo "$here/latency_tb.sv" >> "$files"

# One run for each phase step. clk_sa and clk_sb start at offsets that step
# through their periods at different rates, so each run meets clk_host at a
# different pair of phases.
run_one() {
  local index=$1
  local offset_sa offset_sb
  offset_sa=$(awk -v i="$index" -v n="$phases" 'BEGIN {printf "%.3f", 11.111 * ((i * 0.382 + i / n) % 1)}')
  offset_sb=$(awk -v i="$index" -v n="$phases" 'BEGIN {printf "%.3f", 15.625 * ((i * 0.618 + 0.5 * i / n) % 1)}')
  "$repo/tools/simulate.sh" "$files" latency_tb --seed $((index + 1)) --time-limit 900 \
    +offset_sa="$offset_sa" +offset_sb="$offset_sb" > "$work/phase_$index.log" 2>&1
  echo "$?" > "$work/phase_$index.status"
}

running=0
for ((index = 0; index < phases; index++)); do
  run_one "$index" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# report and verdict
options=(--work "$work" --phases "$phases")
[ $bad -eq 1 ] && options+=(--bad)
python3 "$here/latency_report.py" "${options[@]}" | tee "$work/latency.rpt"
exit "${PIPESTATUS[0]}"

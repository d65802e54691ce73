#!/usr/bin/env bash
# Unit benches of rxdsp_lane, its sine table and rxdsp_dump_buffer.
#
# Usage: tests/unit/lane_run.sh [--seed N] [BUILD_DIR]
#
#   - checks that rtl/rxdsp_sine_rom.sv is what scripts/gen_sine_rom.py writes
#   - writes the lane vectors (tests/unit/lane_vectors.py) and runs
#     tests/unit/rxdsp_lane_tb.sv in Verilator
#   - runs tests/unit/dump_buffer_tb.sv for LANES = 5 and 6 (and 10)
# Ends with the total "N passed, N failed" and exits 1 on any failure.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=1
build=""
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift ;;
    *) build=$1 ;;
  esac
  shift
done
build=${build:-$root/build/lane}
mkdir -p "$build"
cd "$root"

passed=0
failed=0
note() { # name, output of a bench
  local line p f
  line=$(printf '%s\n' "$2" | grep -E '^[0-9]+ passed, [0-9]+ failed' | tail -1)
  if [ -z "$line" ]; then
    echo "$1: no result"
    printf '%s\n' "$2" | tail -5
    failed=$((failed + 1))
    return
  fi
  p=${line%% passed*}
  f=${line#*passed, }
  f=${f%% failed*}
  echo "$1: $line"
  passed=$((passed + p))
  failed=$((failed + f))
}

if python3 scripts/gen_sine_rom.py --check; then
  passed=$((passed + 1)); echo "sine table: up to date"
else
  failed=$((failed + 1)); echo "sine table: rtl/rxdsp_sine_rom.sv differs from the generator's output"
fi

lane_rtl="rtl/rxdsp_pkg.sv rtl/rxdsp_sine_rom.sv rtl/rxdsp_clock_gate.sv tests/unit/lane_cells.sv rtl/rxdsp_lane.sv"
vec="$build/vec_$seed"
python3 tests/unit/lane_vectors.py "$vec" --seed "$seed" || failed=$((failed + 1))

if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rxdsp_lane_tb \
     -Mdir "$build/vl_lane" -o tb $lane_rtl tests/unit/rxdsp_lane_tb.sv -j 4 > "$build/vl_lane.log" 2>&1; then
  note "lane (verilator)" "$("$build/vl_lane/tb" +vec="$vec" 2>&1)"
else
  echo "lane (verilator): build failed, see $build/vl_lane.log"; failed=$((failed + 1))
fi

for lanes in 5 6 10; do
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dump_buffer_tb -GLANES=$lanes \
       -Mdir "$build/vl_dump$lanes" -o tb rtl/rxdsp_pkg.sv rtl/rxdsp_dump_buffer.sv tests/unit/dump_buffer_tb.sv \
       -j 4 > "$build/vl_dump$lanes.log" 2>&1; then
    note "dump buffer, LANES $lanes (verilator)" "$("$build/vl_dump$lanes/tb" 2>&1)"
  else
    echo "dump buffer, LANES $lanes: build failed, see $build/vl_dump$lanes.log"; failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

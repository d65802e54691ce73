#!/bin/sh
# Unit benches of the table port, error-term stage and phase stage in Verilator
set -e
cd "$(dirname "$0")/../.."
build=build/post
seed=${1:-1}

python3 tests/unit/post_vectors.py $build/vectors --seed "$seed"

status=0
for bench in rxdsp_table_port_tb rxdsp_error_stage_tb rxdsp_phase_stage_tb; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --top $bench -f tests/unit/$bench.f --Mdir $build/$bench -o sim \
    > $build/$bench.build.log 2>&1
  $build/$bench/sim +verilator+seed+"$seed" > $build/$bench.log 2>&1 || true
  echo "$bench: $(grep ' passed, ' $build/$bench.log | tail -1)"
  if ! grep -q "^BENCH PASS" $build/$bench.log || grep -q -E "BENCH FAIL|%Error" $build/$bench.log; then
    status=1
  fi
done
exit $status

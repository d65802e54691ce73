#!/usr/bin/env bash
# Equivalence of a laid-out rxdsp netlist and the RTL, with eqcheck

set -uo pipefail

usage="usage: $0 [--strict] [--name NAME] [--bad [--break-at PORT_OR_REGISTER]]"
break_gate=0
break_at=reg_ack
mode=replace
name=""
while [ $# -gt 0 ]; do
  case $1 in
    --bad) break_gate=1; shift ;;
    --break-at) [ $# -ge 2 ] || { echo "$usage" >&2; exit 6; }; break_at=$2; shift 2 ;;
    --name) [ $# -ge 2 ] || { echo "$usage" >&2; exit 6; }; name=$2; shift 2 ;;
    --strict) mode=strict; shift ;;
    *) echo "$usage" >&2; exit 6 ;;
  esac
done
run_name=${name:-placed}
if [ $break_gate -eq 1 ]; then
  run_name=${name:+${name}_}bad
fi
strict=0
[ $mode = strict ] && strict=1

# eqcheck refuses a path through a symbolic link, and build/ may be one.
repo=$(cd "$(dirname "$0")/.." && pwd -P)
build=$(readlink -f "$repo/build")
eq_dir=$(readlink -f "${EQ_DIR:-$build/eq}")
database=$(readlink -f "${EQ_DATABASE:-$build/flow/orfs/results/sky130hd/rxdsp/base/3_place.odb}")
stages=${SYNTH_STAGES:-$build/flow/synth/stages}
views=${EQ_VIEWS:-$build/flow/views}
cell_lib=$(readlink -f "${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
sram_512_lib=$(readlink -f "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
sram_256_lib=$(readlink -f "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lib")
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET:-600}

fail() {
  echo "equivalence: FAILED, $1" >&2
  if [ $# -gt 1 ] && [ -f "$2" ]; then
    tail -20 "$2" >&2
  fi
  exit 6
}

# tools and inputs
for command in gatesyn laypnr eqcheck python3; do
  command -v "$command" >/dev/null || fail "$command is not installed"
done
for file in "$database" "$cell_lib" "$sram_512_lib" "$sram_256_lib" "$repo/rtl/rxdsp_pkg.sv"; do
  [ -f "$file" ] || fail "no $file"
done
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl_files <<< "$RTL_FILES"
else
  rtl_files=("$repo/rtl/rxdsp_pkg.sv")
  while read -r file; do
    rtl_files+=("$file")
  done < <(ls "$repo"/rtl/*.sv | LC_ALL=C sort | grep -v '/rxdsp_pkg\.sv$')
fi

# eqcheck reads its inputs one folder below the folder it runs in.
run_dir=$eq_dir/$run_name
inputs=$run_dir/in
rm -rf "$run_dir"
mkdir -p "$inputs" || fail "cannot make $inputs"
start=$(date +%s.%N)

# reference from the RTL
gatesyn ref --top rxdsp --lib "$cell_lib" --lib "$sram_512_lib" --lib "$sram_256_lib" \
  --ignore-assertions --remove-port scan_out --findings "$inputs/ref_findings.txt" \
  -o "$inputs/ref.v" "${rtl_files[@]}" > "$run_dir/ref.log" 2>&1 \
  || fail "gatesyn ref" "$run_dir/ref.log"

# laid-out netlist, or its broken copy
DATABASE=$database NETLIST=$inputs/net.v BREAK_GATE=$break_gate BREAK_AT=$break_at STRICT=$strict \
  laypnr -exit -no_init -threads "$threads" "$repo/tools/equivalence.tcl" > "$run_dir/netlist.log" 2>&1 \
  || fail "netlist from $database" "$run_dir/netlist.log"
[ -f "$inputs/net.v" ] || fail "no netlist written" "$run_dir/netlist.log"
grep -E '^(broken gate|lockup latches)' "$run_dir/netlist.log"

# Synthesis stages only guide the search, so stale ones cost time, never a
# wrong verdict.
hints=""
if [ -d "$stages" ]; then
  hints="'$(readlink -f "$stages")'"
fi
sed -e "s|@CELL_LIB@|$cell_lib|" -e "s|@SRAM_512_LIB@|$sram_512_lib|" \
  -e "s|@SRAM_256_LIB@|$sram_256_lib|" -e "s|@HINTS@|$hints|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" -e "s|@MODE@|$mode|" \
  "$repo/tools/equivalence.yaml" > "$run_dir/job.yaml"

# check
cd "$run_dir" || fail "cannot enter $run_dir"
timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?

# verdict
if [ ! -f report.json ]; then
  tail -20 eqcheck.out
  echo "equivalence: FAILED, eqcheck exit $status with no report"
  [ $status -eq 0 ] && exit 6
  exit $status
fi
grep -E 'Verdict|diagnosis' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'
python3 - report.json "$status" "$start" in/ref.v <<'EOF' | tee verdict.txt
import json
import re
import sys
import time

report = json.load(open(sys.argv[1]))
status = int(sys.argv[2])
total = time.time() - float(sys.argv[3])
comparison = report["comparison"]
counted = report["counted"]
golden, candidate = counted["stores"]
points = comparison["compare_points_compared"]
outputs = counted["outputs_compared"]
box_pins = counted["box_pins_compared"]
seconds = f"eqcheck {report['resources']['wall_s']:.0f} s, step {total:.0f} s"
if status == 0:
    line = (f"equivalence: {report['verdict']} (eqcheck exit 0), {points} points proved "
            f"({outputs} outputs, {box_pins} macro pins, {points - outputs - box_pins} others), "
            f"state elements {golden} RTL and {candidate} netlist, {seconds}")
else:
    line = (f"equivalence: {report['verdict']} (eqcheck exit {status}), "
            f"{comparison['differences_found']} differences found at {points} points compared, {seconds}")
print(line)
registers = report.get("registers")
if status == 0 and report["mode"]["strictness"] == "strict" and registers:
    print(f"equivalence: {registers['paired']} registers paired one to one, next state and pins proved; "
          f"{registers['unpaired'][0]} RTL register bits and {registers['unpaired'][1]} netlist registers "
          f"without a partner")

# A register that differs is named by its cell in the reference.
reference = None
for cell, bit in re.findall(r"(_\d+_)\[(\d+)\]:data differs", report.get("why", "")):
    if reference is None:
        reference = open(sys.argv[4]).read()
    match = re.search(r"\) " + cell + r" \([^;]*?\.Q\(\\(\S+) ", reference)
    name = match.group(1) if match else cell
    print(f"equivalence: next state of {name}[{bit}] differs")
EOF
exit $status

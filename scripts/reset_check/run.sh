#!/usr/bin/env bash
# Four-state reset check of rxdsp

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/scripts/reset_check
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
reads_expected=6

usage="usage: $0 [--netlist FILE] [--seed N] [--work DIR] [--bad]"
netlist=""
seed=1
checks=$repo/build/checks/reset_check
bad=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --work) checks=$(realpath -m "$2"); shift 2 ;;
    --bad) bad=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset_check: FAIL, $*"
  exit 1
}

work=$checks/$([ -n "$netlist" ] && echo netlist || echo rtl)$([ $bad -eq 1 ] && echo _bad)
rm -rf "$work"
mkdir -p "$work"
files=$work/files.f
options=(--seed "$seed" +seed="$seed")
if [ $bad -eq 1 ]; then
  # bad input, in which rst_host_n is never asserted
  options+=(+skip_host_reset)
fi

# kit cells, macros and the package
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$repo/rtl/rxdsp_pkg.sv" \
            "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing $file"
done
{
  echo "-DFUNCTIONAL"
  # Flops in a netlist take 1 ns from clock to output, so that the clock
  # tree's buffers settle first in a simulation without delays.
  [ -n "$netlist" ] && echo "-DUNIT_DELAY=#1" || echo "-DUNIT_DELAY="
  echo "+incdir+$work"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$repo/rtl/rxdsp_pkg.sv"
} > "$files"

# every RTL file, or a netlist with its probe of clk_core
if [ -z "$netlist" ]; then
  source_name="RTL"
  find "$repo/rtl" -name '*.sv' ! -name rxdsp_pkg.sv | sort >> "$files"
  echo '`define PROBE_CLK_CORE dut.clk_core' > "$work/probes.svh"
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  source_name="netlist $netlist"
  python3 "$repo/scripts/switchover/netlist_probes.py" "$netlist" "$work/probes.svh" \
    || fail "no probe of clk_core in the netlist"
  echo "$netlist" >> "$files"
  options+=(--zero-delay)
fi
echo "$here/reset_check_tb.sv" >> "$files"

# simulation
"$repo/tools/simulate.sh" "$files" reset_check_tb --time-limit 1800 "${options[@]}" > "$work/simulation.log" 2>&1
status=$?
log=$work/simulation.log
[ $status -ne 124 ] && [ $status -ne 137 ] || fail "the simulation ran out of time, see $log"

# verdict
result=$(grep '^RESULT ' "$log" | tail -1)
[ -n "$result" ] || fail "no result from the simulation (status $status), see $log"
read -r _ _ unknown_control _ unknown_data _ core_edges _ reads _ failures <<< "$result"
figures="$source_name$([ $bad -eq 1 ] && echo ' without host reset (bad input)'), unknown control outputs $unknown_control, unknown qualified data $unknown_data, reads $reads of $reads_expected, clk_core edges after release $core_edges"
grep '^MISS ' "$log" | head -5 | sed 's/^/  /'
if [ $status -ne 0 ] || [ "$failures" -ne 0 ] || [ "$reads" -ne $reads_expected ]; then
  echo "reset_check: FAIL, $figures, simulator status $status; log $log"
  exit 1
fi
echo "reset_check: PASS, $figures; log $log"

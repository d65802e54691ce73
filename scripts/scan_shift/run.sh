#!/usr/bin/env bash
# Scan shift check of the stitched rxdsp netlist

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
here=$repo/scripts/scan_shift
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

usage="usage: $0 --netlist FILE [--flow-chains FILE] [--seed N] [--work DIR] [--bad | --bad-spare]"
netlist=""
flow_chains=""
seed=1
checks=$repo/build/checks/scan_shift
bad=0
bad_spare=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --flow-chains) flow_chains=$(realpath -m "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --work) checks=$(realpath -m "$2"); shift 2 ;;
    --bad) bad=1; shift ;;
    --bad-spare) bad_spare=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

[ -n "$netlist" ] || fail "no netlist given; $usage"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -z "$flow_chains" ] || [ -f "$flow_chains" ] || fail "missing chain report $flow_chains"
[ $bad -eq 0 ] || [ $bad_spare -eq 0 ] || fail "--bad and --bad-spare go in separate runs"
work=$checks/run
[ $bad -eq 1 ] && work=$checks/bad
[ $bad_spare -eq 1 ] && work=$checks/bad_spare
rm -rf "$work"
mkdir -p "$work"

# The spare bad input is a copy of the netlist in which one spare flop has
# lost its prefix, so that the chains no longer hold every scan flop.
traced=$netlist
if [ $bad_spare -eq 1 ]; then
  traced=$work/rxdsp_bad_spare.v
  python3 - "$netlist" "$traced" <<'EOF' || fail "the bad input could not be made"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(\bsky130_fd_sc_hd__sdf\w+\s+)\\?spare_(\S+)")
match = pattern.search(text)
if not match:
    sys.exit("no spare scan flop in the netlist")
text = text[:match.start()] + match.group(1) + match.group(2) + text[match.end():]
open(target, "w").write(text)
print(f"bad input: spare_{match.group(2)} renamed {match.group(2)}")
EOF
fi

# chain lengths from the netlist
python3 "$here/scan_chains.py" "$traced" "$work/chains.txt" ${flow_chains:+--flow-chains "$flow_chains"} \
  > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 0 ] || fail "the chains could not be traced"

# The bad input is a copy of the netlist in which the last flop of chain 0
# has its scan enable tied low, so that it captures its functional input.
design=$netlist
if [ $bad -eq 1 ]; then
  design=$work/rxdsp_bad.v
  last=$(awk '$1 == "chain" && $2 == 0 {for (i = 1; i < NF; i++) if ($i == "last") print $(i + 1)}' "$work/chains.txt")
  python3 - "$netlist" "$design" "$last" <<'EOF' || fail "the bad input could not be made"
import re
import sys

source, target, name = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.SCE\s*\()[^)]*(\))")
text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
if count != 1:
    sys.exit(f"no SCE pin on {name}")
open(target, "w").write(text)
print(f"bad input: SCE of {name} tied low")
EOF
fi

# simulation without delays; flops take 1 ns from clock to output so that
# the clock tree's buffers settle first
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || fail "missing $file"
done
cat > "$work/files.f" <<EOF
-DFUNCTIONAL
-DUNIT_DELAY=#1
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v
$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v
$design
$here/scan_shift_tb.sv
EOF
options=(--seed "$seed" +seed="$seed" --zero-delay)
while read -r _ chain _ length _ _ _ _ _ inverted _; do
  options+=(+length$chain=$length)
  [ "$inverted" = 1 ] && options+=(+inverted$chain)
done < "$work/chains.txt"
"$repo/tools/simulate.sh" "$work/files.f" scan_shift_tb --time-limit 1800 "${options[@]}" \
  > "$work/simulation.log" 2>&1
status=$?
log=$work/simulation.log
[ $status -ne 124 ] && [ $status -ne 137 ] || fail "the simulation ran out of time, see $log"

# verdict, chain by chain
grep '^MISS ' "$log" | head -5 | sed 's/^/  /'
summary=$(awk '
  $1 == "CHAIN" {
    chains++
    lengths = lengths " " $4
    if ($6 == 0 || $8 != 0 || $10 != 0) bad++
    wrong += $8
    unknown += $10
    if (compared == "" || $6 < compared) compared = $6
  }
  END { printf "%d %d %d %d %d%s\n", chains, bad, wrong, unknown, compared, lengths }
' "$log")
read -r chains bad_chains wrong unknown compared lengths <<< "$summary"
figures="lengths $lengths, at least $compared bits compared in each chain, $wrong wrong, $unknown unknown"
if [ $status -ne 0 ] || [ "$chains" -ne 6 ] || [ "$bad_chains" -ne 0 ] || ! grep -q '^END$' "$log"; then
  echo "scan_shift: FAIL, $chains of 6 chains reported, $bad_chains failing, $figures, simulator status $status; log $log"
  exit 1
fi
echo "scan_shift: PASS, 6 chains, $figures; log $log"

#!/usr/bin/env bash
# clk_core skew and insertion delay at every corner of the functional modes

set -u

usage() {
  echo "usage: scripts/clock_skew.sh [--def FILE] [--views DIR] [--spef-dir DIR] [--spef CORNER=FILE]..." >&2
  echo "       [--modes \"MODE...\"] [--limit NS] [--insertion-limit NS]" >&2
  echo "       [--stretch PIN=NS]... [--report FILE] [--work DIR] [--jobs N]" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/.." && pwd)
: "${PDK_ROOT:?PDK_ROOT is not set}"
def_file=$repo/build/flow/def/6_final.def
views=$repo/build/flow/views
spef_dir=""
declare -A given_spef
skew_limit=0.6
insertion_limit=3.5
stretch=""
report=$repo/build/reports/clock_skew.rpt
work=$repo/build/skew
jobs=4
modes="func_a func_b"

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --def) def_file=$2 ;;
    --views) views=$2 ;;
    --spef-dir) spef_dir=$2 ;;
    --spef) given_spef[${2%%=*}]=${2#*=} ;;
    --modes) modes=$2 ;;
    --limit) skew_limit=$2 ;;
    --insertion-limit) insertion_limit=$2 ;;
    --stretch) stretch="$stretch ${2%=*} ${2##*=}" ;;
    --report) report=$2 ;;
    --work) work=$2 ;;
    --jobs) jobs=$2 ;;
    *) usage ;;
  esac
  shift 2
done

[ -n "$modes" ] || usage

# The machine is shared, so we run four single-thread sessions at most.
[ "$jobs" -ge 1 ] 2>/dev/null || usage
[ "$jobs" -le 4 ] || jobs=4

# views
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
export TECH_LEF=${TECH_LEF:-$platform/lef/sky130_fd_sc_hd.tlef}
export SC_LEF=${SC_LEF:-$platform/lef/sky130_fd_sc_hd_merged.lef}
macros="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
export MACRO_LEFS=""
macro_libs=""
for macro in $macros; do
  MACRO_LEFS="$MACRO_LEFS $views/$macro.lef"
  macro_libs="$macro_libs $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib"
done
export DEF_FILE=$def_file
export SKEW_LIMIT=$skew_limit
export INSERTION_LIMIT=$insertion_limit
[ -z "$stretch" ] || export STRETCH=$stretch

declare -A sources=([func_a]=clk_sa [func_a100]=clk_sa [func_b]=clk_sb)
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
declare -A rules=([ss_100C_1v60]=max [tt_025C_1v80]=nom [ff_n40C_1v95]=min)
cell_lib_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
rules_dir=$PDK_ROOT/sky130A/libs.tech/openlane

mkdir -p "$work" "$(dirname "$report")"
for name in $modes extract; do
  rm -f "$work/$name".*.{log,rc,result}
done

# inputs
missing=""
for file in "$def_file" "$TECH_LEF" "$SC_LEF" $MACRO_LEFS $macro_libs \
  "$repo/scripts/clock_skew.tcl"; do
  [ -f "$file" ] || missing="$missing $file"
done
for mode in $modes; do
  [ -f "$repo/constraints/$mode.sdc" ] || missing="$missing $repo/constraints/$mode.sdc"
  [ -n "${sources[$mode]:-}" ] || missing="$missing (source clock of $mode)"
done
for corner in $corners; do
  [ -f "$cell_lib_dir/sky130_fd_sc_hd__$corner.lib" ] || missing="$missing $cell_lib_dir/sky130_fd_sc_hd__$corner.lib"
done

# Sessions run in the background, up to $jobs at a time. Each leaves its
# exit status beside its log.
running=0
session() {
  local name=$1
  shift
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
  (
    env "$@" openroad -exit -no_init -threads 1 "$repo/scripts/clock_skew.tcl" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
  ) &
  running=$((running + 1))
}

# parasitics
# A SPEF given on the command line comes first, then the one that sign-off
# extracted from this layout, then our own extraction with sky130A's rules.
# A layout without routes gets estimated wires, which only serve to try the
# check before routing.
routed=0
if [ -z "$missing" ] && awk '/^NETS /{nets = 1} nets && /\+ ROUTED/{found = 1; exit} END{exit !found}' "$def_file"; then
  routed=1
fi
declare -A spef origin
for corner in $corners; do
  signoff_spef=$repo/build/signoff/rxdsp/parasitics/$corner.spef
  if [ -n "${given_spef[$corner]:-}" ]; then
    spef[$corner]=${given_spef[$corner]}
    origin[$corner]="SPEF ${spef[$corner]}"
    [ -f "${spef[$corner]}" ] || missing="$missing ${spef[$corner]}"
  elif [ -n "$spef_dir" ]; then
    spef[$corner]=$spef_dir/$corner.spef
    origin[$corner]="SPEF ${spef[$corner]}"
    [ -f "${spef[$corner]}" ] || missing="$missing ${spef[$corner]}"
  elif [ -f "$signoff_spef" ] && [ "$signoff_spef" -nt "$def_file" ]; then
    spef[$corner]=$signoff_spef
    origin[$corner]="sign-off SPEF ${spef[$corner]}"
  elif [ $routed = 1 ]; then
    spef[$corner]=$work/$corner.spef
    origin[$corner]="extracted with rules.openrcx.sky130A.${rules[$corner]}.calibre"
    [ -f "$rules_dir/rules.openrcx.sky130A.${rules[$corner]}.calibre" ] \
      || missing="$missing $rules_dir/rules.openrcx.sky130A.${rules[$corner]}.calibre"
  else
    spef[$corner]=estimate
    origin[$corner]="estimated from placement on met2 and met3 (clocks), the layout has no routes"
  fi
done
if [ -n "$missing" ]; then
  for corner in $corners; do
    spef[$corner]=none
    origin[$corner]="not read, inputs are missing"
  done
fi

if [ -z "$missing" ]; then
  for corner in $corners; do
    if [ "${spef[$corner]}" = "$work/$corner.spef" ]; then
      rm -f "${spef[$corner]}"
      session "extract.$corner" STEP=extract \
        RC_RULES="$rules_dir/rules.openrcx.sky130A.${rules[$corner]}.calibre" SPEF_FILE="${spef[$corner]}"
    fi
  done
  wait
  running=0

  for corner in $corners; do
    if [ "${spef[$corner]}" != estimate ] && [ ! -s "${spef[$corner]}" ]; then
      continue
    fi
    parasitics=spef
    [ "${spef[$corner]}" = estimate ] && parasitics=estimate
    for mode in $modes; do
      session "$mode.$corner" MODE=$mode SOURCE=${sources[$mode]} CORNER=$corner \
        MODE_SDC="$repo/constraints/$mode.sdc" \
        LIBS="$cell_lib_dir/sky130_fd_sc_hd__$corner.lib $macro_libs" \
        PARASITICS=$parasitics SPEF_FILE="${spef[$corner]}" RESULT="$work/$mode.$corner.result"
    done
  done
  wait
fi

# results
# A session counts only with a result line of the expected form and an exit
# status that agrees with it. Anything else is an error of the check.
width=7
for mode in $modes; do
  [ ${#mode} -le $width ] || width=${#mode}
done
header=$(printf "%-${width}s %-13s %6s %5s %10s %6s %10s %6s  %-10s %s" \
  mode corner all SRAM insertion skew insertion skew parasitics verdict)
subheader=$(printf "%-$((width + 14))s %12s %17s %17s" "" "clock pins" "all sinks" "registers only")
rows=""
details=""
passes=0
misses=0
errors=0
number='[0-9]+\.[0-9]+'
for corner in $corners; do
  case ${origin[$corner]} in
    sign-off*) label=signoff ;;
    extracted*) label=extracted ;;
    estimated*) label=estimated ;;
    SPEF*) label=spef ;;
    *) label=none ;;
  esac
  for mode in $modes; do
    name=$mode.$corner
    first=$(head -n 1 "$work/$name.result" 2>/dev/null)
    status=$(cat "$work/$name.rc" 2>/dev/null)
    if [[ $first =~ ^$mode\ $corner\ ([0-9]+)\ ([0-9]+)\ ($number)\ ($number)\ ($number)\ ($number)\ (PASS|MISS)$ ]] \
      && [ "${BASH_REMATCH[1]}" -gt 0 ] \
      && { [ "${BASH_REMATCH[7]} $status" = "PASS 0" ] || [ "${BASH_REMATCH[7]} $status" = "MISS 1" ]; }; then
      verdict=${BASH_REMATCH[7]}
      row=$(printf "%-${width}s %-13s %6s %5s %10s %6s %10s %6s  %-10s %s" $mode $corner \
        "${BASH_REMATCH[@]:1:6}" $label $verdict)
      if [ "$verdict" = PASS ]; then
        passes=$((passes + 1))
      else
        misses=$((misses + 1))
      fi
      details="$details$name"$'\n'"$(tail -n +2 "$work/$name.result")"$'\n'
    else
      reason=$(grep -m 1 -E '^(\[ERROR|Error)' "$work/$name.log" 2>/dev/null | sed 's/^Error: [^,]*, [0-9]* //')
      [ -f "$work/extract.$corner.log" ] && [ ! -s "${spef[$corner]}" ] \
        && reason="extraction failed, see $work/extract.$corner.log"
      [ -n "$missing" ] && reason="missing input:$missing"
      row=$(printf "%-${width}s %-13s %s" $mode $corner "ERROR ${reason:-no result, see $work/$name.log}")
      errors=$((errors + 1))
    fi
    rows="$rows$row"$'\n'
  done
done

total=$((passes + misses + errors))
limits="$skew_limit ns of skew and $insertion_limit ns of insertion delay"
if [ $passes = $total ]; then
  verdict="clock_skew: PASS, all $total mode and corner runs within $limits"
else
  verdict="clock_skew: FAIL, $misses misses and $errors errors in $total runs against $limits"
fi
if [[ " ${spef[*]} " == *" estimate "* ]]; then
  verdict="$verdict, on estimated parasitics"
fi

arrivals_from=""
for mode in $modes; do
  arrivals_from="$arrivals_from${arrivals_from:+ or }${sources[$mode]:-no clock} ($mode)"
done
{
  echo "clk_core insertion delay and skew"
  echo
  echo "Layout: $def_file"
  for corner in $corners; do
    echo "Parasitics at $corner: ${origin[$corner]}"
  done
  echo "Liberty: sky130_fd_sc_hd at each corner, the SRAMs at TT_1p8V_25C"
  echo "Sinks: register, latch and SRAM clock pins behind u_clock_mux.u_or, through buffers and clock gates"
  echo "Arrivals: late arrival of the rising edge from $arrivals_from, without derates"
  [ -z "$stretch" ] || echo "Forced wire delays (pin, ns):$stretch"
  echo
  echo "$subheader"
  echo "$header"
  printf "%s" "$rows"
  echo
  echo "Extreme sinks (ns from the source port)"
  printf "%s" "$details"
  echo
  echo "$verdict"
} > "$report"

echo "$subheader"
echo "$header"
printf "%s" "$rows"
echo "$verdict"
echo "report: $report"
[ $passes = $total ]

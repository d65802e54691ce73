#!/usr/bin/env bash
# Simulation of a file list with Poppy, for the project's check scripts

set -uo pipefail

usage="usage: $0 FILELIST TOP [--seed N] [--zero-delay] [--no-timing-checks] [--time-limit SECONDS] [-DNAME[=VALUE]] [+PLUSARG]"
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
file_list=$1
top=$2
shift 2

seed=1
time_limit=1800
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --zero-delay) options+=(-nospecify); shift ;;
    --no-timing-checks) options+=(+notimingchecks); shift ;;
    --time-limit) time_limit=$2; shift 2 ;;
    -D*|+*) options+=("$1"); shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

if [ ! -f "$file_list" ]; then
  echo "simulate: no file list $file_list" >&2
  exit 2
fi

# One thread keeps to the machine's share. SDF triples are taken at their
# maximum, which is where OpenSTA writes a single corner's delays.
output=$(mktemp)
trap 'rm -f "$output"' EXIT
timeout --kill-after=30 "$time_limit" \
  poppy sim -f "$file_list" --top "$top" --seed "$seed" --threads 1 -sdf_mtm max "${options[@]}" \
  > "$output" 2>&1
status=$?
cat "$output"

# The check scripts read this line, not the simulator's own words.
unapplied=$(sed -n 's/.*: \([0-9][0-9]*\) entries were not applied.*/\1/p' "$output" | awk '{sum += $1} END {print sum + 0}')
if [ "$unapplied" -gt 0 ]; then
  echo "simulate: $unapplied SDF entries not applied"
fi
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "simulate: stopped after $time_limit s"
fi
exit $status

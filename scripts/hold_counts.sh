#!/usr/bin/env bash
# Hold endpoints under the hold target in every mode at every corner (scripts/hold_count.tcl,
# one session each, NUM_CORES of them side by side at one thread each), then the table of
# scripts/hold_table.py. Run from a project root.
# usage: scripts/hold_counts.sh NAME DATABASE SPEF [--require]
#   NAME names the lists, build/nel/reports/hold_NAME_<mode>_<corner>.txt, and the table,
#   build/nel/reports/hold_NAME.txt; with --require it fails when any endpoint is under target
set -euo pipefail
name=$1
export NEL_DB=$2
export NEL_SPEF=$3
require=${4:-}
reports=build/nel/reports
logs=build/nel/logs
mkdir -p "$reports" "$logs"
rm -f "$reports"/hold_"$name"_*.txt "$reports/hold_$name.txt"

for mode in func shift capture; do
  for corner in slow typical fast; do
    echo "$mode $corner"
  done
done | xargs -P "${NUM_CORES:-4}" -n 2 sh -c '
  log='"$logs"'/hold_'"$name"'_$0_$1.log
  if NEL_HOLD_MODE=$0 NEL_HOLD_CORNER=$1 NEL_HOLD_REPORT='"$reports"'/hold_'"$name"'_$0_$1.txt \
      openroad -no_init -no_splash -exit -threads 1 scripts/hold_count.tcl > "$log" 2>&1; then
    grep "^hold_count:" "$log"
  else
    tail -n 20 "$log"
    exit 255
  fi'

python3 scripts/hold_table.py "$name" $require > "$reports/hold_$name.txt" || status=$?
cat "$reports/hold_$name.txt"
exit "${status:-0}"

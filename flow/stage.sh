#!/usr/bin/env bash
# usage: flow/stage.sh STAGE OUTPUT INPUT... -- COMMAND...
# The stage runs only when the content of its inputs, its NEL_ settings or the tool versions
# differ from the last good run, or its output is missing. Dates play no part.
set -euo pipefail

stage=$1
output=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

build=build/nel
mkdir -p "$build/logs" "$build/reports"
stamp=$build/$stage.sha256
log=$build/logs/$stage.log

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$stage: input $file is missing" >&2
    exit 1
  fi
done
hash=$(
  for file in "${inputs[@]}"; do
    echo "$file"
    sha256sum < "$file"
  done
  env | grep '^NEL_' | sort
  yosys -V
  openroad -version
)
hash=$(echo "$hash" | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: inputs unchanged, keeping $output"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
echo "$stage: running, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$stage: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$stage: finished without writing $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
seconds=$(( $(date +%s) - start ))
echo "$stage $seconds" >> "$build/reports/stage_seconds.txt"
echo "$stage: done in $seconds s"

#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.." || exit 2

mkdir -p build/ci
step_logs=build/ci
step_tail=40
source scripts/steps.sh

# function checks run beside the flow, which takes the longest
step model python3 model/nel_model.py --self-test
step macro-libs python3 scripts/macro_libs.py
(
  signoff run signoff/nel.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci > build/ci/signoff.log 2>&1
  echo $? > build/ci/signoff.rc
) &
function_checks=$!

step depths tests/run_depths.sh
step four-state scripts/four_state.sh
step place make place NUM_CORES=4
step early signoff run signoff/nel.toml --early build/nel/3_place.odb --out build/signoff/early
# the hold ECO's configuration and the limits that it includes read without error; its checks
# need the layout, and its lock check the locked files, which a clone does not have
step hold-config signoff validate signoff/nel_hold.toml
step floorplan make check-floorplan
step scan-shift make scan-shift

wait $function_checks
tail -n 12 build/ci/signoff.log
if [ "$(cat build/ci/signoff.rc)" = 0 ]; then
  passed=$((passed + 1))
  echo "pass signoff function"
else
  failed=$((failed + 1))
  echo "FAIL signoff function"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

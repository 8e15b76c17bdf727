# A named step of a check script, sourced by scripts/ci.sh, scripts/signoff.sh and
# scripts/signoff_hold.sh: runs a command with its output in $step_logs/NAME.log, prints pass or
# FAIL with the seconds taken and, on a failure, the log's last $step_tail lines, and counts both
# in $passed and $failed.
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=$step_logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n "$step_tail" "$log"
  fi
}

# signoff_begin CONFIG OUT: the sign-off command in the background, beside the steps, with its
# log in $step_logs/signoff.log; signoff_end waits for it and counts its verdict as a step
signoff_begin() {
  (
    signoff run "$1" --out "$2" ${SIGNOFF_ARGS:-} > "$step_logs/signoff.log" 2>&1
    echo $? > "$step_logs/signoff.rc"
  ) &
  signoff_job=$!
}

signoff_end() {
  wait "$signoff_job"
  tail -n 40 "$step_logs/signoff.log"
  if [ "$(cat "$step_logs/signoff.rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "pass signoff ($(tail -n 1 "$step_logs/signoff.log"))"
  else
    failed=$((failed + 1))
    echo "FAIL signoff"
  fi
}

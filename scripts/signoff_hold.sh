#!/usr/bin/env bash
# Sign-off of signoff/nel_hold.toml on the hold ECO's database, with the own
# scripts for what sign-off does not measure, run on the ECO's build in its project root
# build/hold: the clock report at each corner and its comparison with the released database's,
# the threshold-flavour share, scan shift and the four-state run on the ECO's netlist, and the
# view check of the nine hand-off models. The hold target itself is checked by make hold-count.
set -u
cd "$(dirname "$0")/.." || exit 2

logs=build/signoff/steps_hold
mkdir -p "$logs"
openroad_run=(openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}")
step_logs=$logs
step_tail=20
source scripts/steps.sh

in_hold() {
  (cd build/hold && "$@")
}

# the macros' Liberty views for sign-off, written under build/
python3 scripts/macro_libs.py || exit 1

# the sign-off command runs beside the own scripts, which take much less time
signoff_begin signoff/nel_hold.toml build/signoff/nel_hold

# the released database's clock reports, where make signoff has not written them
for corner in slow typical fast; do
  if [ ! -f build/nel/reports/clock_report_$corner.txt ]; then
    env NEL_CORNER=$corner "${openroad_run[@]}" scripts/clock_report.tcl > "$logs/released-clock-$corner.log" 2>&1
  fi
done
for corner in slow typical fast; do
  step clock-$corner in_hold env NEL_CORNER=$corner "${openroad_run[@]}" scripts/clock_report.tcl
done
step clock-compare python3 scripts/clock_compare.py build/nel/reports build/hold/build/nel/reports
step vt in_hold "${openroad_run[@]}" scripts/vt_report.tcl
step scan-shift scripts/scan_shift.py --netlist build/hold/build/nel/6_final.v --work build/hold/build/nel/scan_shift_final
step four-state scripts/four_state.sh
step four-state-netlist scripts/four_state.sh --netlist build/hold/build/nel/6_final.v
for mode in func shift capture; do
  for corner in slow typical fast; do
    step views-$mode-$corner in_hold env NEL_VIEW_MODE=$mode NEL_VIEW_CORNER=$corner "${openroad_run[@]}" scripts/check_views.tcl
  done
done

signoff_end

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

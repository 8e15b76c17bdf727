#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.." || exit 2

logs=build/signoff/steps
mkdir -p "$logs"
openroad_run=(openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}")
step_logs=$logs
step_tail=20
source scripts/steps.sh

# the feed points in the sign-off configuration must be those of this floorplan
power_sources() {
  NEL_DB=build/nel/2_floorplan.odb NEL_POWER_SOURCES=build/nel/reports/nel.power.toml \
    "${openroad_run[@]}" scripts/power_sources.tcl || return 1
  diff <(grep -v '^#' signoff/nel.power.toml) <(grep -v '^#' build/nel/reports/nel.power.toml)
}

# the macros' Liberty views for sign-off, written under build/
python3 scripts/macro_libs.py || exit 1

# the sign-off command runs beside the own scripts, which take much less time
signoff_begin signoff/nel.toml build/signoff/nel

step power-sources power_sources
for corner in slow typical fast; do
  step clock-$corner env NEL_CORNER=$corner "${openroad_run[@]}" scripts/clock_report.tcl
done
step vt "${openroad_run[@]}" scripts/vt_report.tcl
step scan-shift scripts/scan_shift.py --netlist build/nel/6_final.v --work build/nel/scan_shift_final
step four-state scripts/four_state.sh
step four-state-netlist scripts/four_state.sh --netlist build/nel/6_final.v
for mode in func shift capture; do
  for corner in slow typical fast; do
    step views-$mode-$corner env NEL_VIEW_MODE=$mode NEL_VIEW_CORNER=$corner "${openroad_run[@]}" scripts/check_views.tcl
  done
done

signoff_end

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

# The worst hold paths of a database in one mode at one corner, timed as scripts/hold_count.tcl
# times them, for the run records' excerpts. Environment: NEL_DB, NEL_SPEF, NEL_HOLD_MODE,
# NEL_HOLD_CORNER, NEL_HOLD_PATHS (the report written) and NEL_HOLD_PATH_COUNT (default 3).
source flow/nel/settings.tcl
source scripts/one_corner.tcl
source flow/nel/clock_gates.tcl

set mode $::env(NEL_HOLD_MODE)
set corner $::env(NEL_HOLD_CORNER)
set count [expr {[info exists ::env(NEL_HOLD_PATH_COUNT)] ? $::env(NEL_HOLD_PATH_COUNT) : 3}]
read_one_corner $corner
read_db $::env(NEL_DB)
read_spef $::env(NEL_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc flow/nel/nel.sdc
if {[llength [free_held_clock_gates]]} {
  read_sdc flow/nel/nel.sdc
}
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format end \
  > $::env(NEL_HOLD_PATHS)
report_checks -path_delay min -digits 2 >> $::env(NEL_HOLD_PATHS)
puts "hold_paths: $mode $corner written to $::env(NEL_HOLD_PATHS)"

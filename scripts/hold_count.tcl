# Hold endpoints under the hold target in one mode at one corner, timed as sign-off times them:
# one corner a session, the mode's constraints with the grade, OCV and the 8 ps hold
# uncertainty in force, and the clock gates that a test mode holds open passing the clock.
# Each endpoint under the target is listed with its worst path and its kind:
#   port        the path starts at an input port or ends at an output port
#   macro pin   the endpoint is an input of a regfile or spill RAM
#   scan input  the endpoint is a scan flop's SI pin
#   data input  any other register pin
# Environment: NEL_DB and NEL_SPEF (the database and its extraction), NEL_HOLD_MODE,
# NEL_HOLD_CORNER, NEL_HOLD_REPORT (the list written) and NEL_HOLD_TARGET_PS (default 6).
source flow/nel/settings.tcl
source scripts/one_corner.tcl
source flow/nel/clock_gates.tcl

set mode $::env(NEL_HOLD_MODE)
set corner $::env(NEL_HOLD_CORNER)
set target [expr {[info exists ::env(NEL_HOLD_TARGET_PS)] ? $::env(NEL_HOLD_TARGET_PS) : 6.0}]
if {$corner ni {slow typical fast} || $mode ni {func shift capture}} {
  error "hold_count: mode $mode at corner $corner is not one that sign-off times"
}
foreach file [list $::env(NEL_DB) $::env(NEL_SPEF)] {
  if {![file exists $file]} {
    error "hold_count: $file is missing"
  }
}

read_one_corner $corner
read_db $::env(NEL_DB)
read_spef $::env(NEL_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc flow/nel/nel.sdc
# The port budgets count from the mean clock arrival at the registers, which the constraints
# measure as they are read. In shift and capture the registers behind the freed gates had no
# arrival then, so the constraints are read once more with every register clocked, as in func.
if {[llength [free_held_clock_gates]]} {
  read_sdc flow/nel/nel.sdc
}

proc kind {start end} {
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $end]
  if {[lsearch -exact $::macros [get_property $cell ref_name]] >= 0} {
    return "macro pin"
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return "scan input"
  }
  return "data input"
}

set worst [sta::worst_slack -min]
if {$worst eq "" || ![string is double $worst]} {
  error "hold_count: no hold slack was timed"
}

# every endpoint's worst hold path under the target; the search is bounded by the number of
# endpoints, so a list that fills it cannot be complete and fails
# (the paths found are valid only until the next search)
set limit 200000
set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count $limit \
  -endpoint_path_count 1]
if {[llength $paths] >= $limit} {
  error "hold_count: $limit or more endpoints under $target ps, the list is not complete"
}

set counts {port 0 {macro pin} 0 {scan input} 0 {data input} 0}
set lines {}
foreach end $paths {
  set path [$end path]
  set start [[$path start_path] pin]
  set kind [kind $start [$path pin]]
  dict incr counts $kind
  lappend lines [format "endpoint %-10s %8.2f %s from %s" [string map {{ } _} $kind] \
    [expr {[$end slack] * 1e12}] [get_full_name [$path pin]] [get_full_name $start]]
}

set channel [open $::env(NEL_HOLD_REPORT) w]
puts $channel "# hold endpoints under $target ps, mode $mode, corner $corner, [file normalize $::env(NEL_DB)]"
puts $channel [format "worst %.2f" $worst]
puts $channel "under [llength $paths]"
dict for {kind count} $counts {
  puts $channel "count [string map {{ } _} $kind] $count"
}
foreach line $lines {
  puts $channel $line
}
close $channel
puts [format "hold_count: %s %s worst %.2f ps, %d endpoints under %s ps (%s)" $mode $corner \
  $worst [llength $paths] $target [join [lmap {k v} $counts {string cat "$k $v"}] ", "]]

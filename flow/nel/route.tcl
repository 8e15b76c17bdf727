source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design 4_cts

# The north regfiles are mirrored in y, which puts their M4 pins half a track off the M4 grid,
# and the router then cannot reach some of them (DRT-0255). Such a macro is moved onto the
# grid here, by half a track at most. The floorplan should place it there.
set block [ord::get_db_block]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$term getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch}]
  if {$offset == 0} {
    continue
  }
  set shift [expr {$offset <= $track_pitch / 2 ? -$offset : $track_pitch - $offset}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
  puts "route: [$inst getName] moved [expr {$shift / double([$block getDefUnits])}] um onto the M4 tracks"
}

# signals on M2 to M7, clock trunks on the grade's trunk layers, M8 and M9 left to the grid
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $grade_trunk_layers -]
set_wire_rc -clock -layer [lindex $grade_trunk_layers 0]

# M2 and M3 carry the pin access of dense rows, so they keep more headroom
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15

# global route, stopping on any overflow
set congestion $build_dir/reports/route_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
set report $build_dir/reports/global_route.txt
report_tns > $report
report_wns >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_db $build_dir/5_1_grt.odb

# detailed route
set route_threads [expr {min($::env(NUM_CORES) * 2, 8)}]
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(NUM_CORES)

# the kit's technology LEF has no antenna rules, so this check is the only antenna step
check_antennas -report_file $build_dir/reports/antenna.txt

write_db $build_dir/5_2_droute.odb

# filler in every flavour, since the placer matches each gap to the implant of its neighbours,
# and no decap, since decap cells placed after routing can break spacing to the wires
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_supplies
check_placement -verbose

write_db $build_dir/5_route.odb

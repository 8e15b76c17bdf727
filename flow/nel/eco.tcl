source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design 5_route
set block [ord::get_db_block]

# extracted parasitics at both corners
set spef $build_dir/reports/eco_before.spef
exec env NEL_EXTRACT_DB=$build_dir/5_route.odb NEL_EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/nel/extract.tcl \
  >& $build_dir/logs/eco_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set report $build_dir/reports/eco.txt
puts "eco: before"
report_tns
report_wns
report_worst_slack -min
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report

# The ECO repairs the last slew, setup and hold misses against the extracted wires. Cells that
# were there before stay locked, so only new and resized cells move in legalisation.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design_all
repair_timing -setup -setup_margin 5 -max_buffer_percent 2
repair_timing -hold -hold_margin 3 -max_buffer_percent 2

# new and resized cells are legalised, every other cell stays where it is
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $touched] cells added or resized"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# Every signal wire is routed again from the new guides. Rerouting only the touched nets
# stopped with DRT-1231 on a scan-enable pin that the ECO had not touched.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_threads [expr {min($::env(NUM_CORES) * 2, 8)}]
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(NUM_CORES)

set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_supplies
check_placement -verbose

write_db $build_dir/5_eco.odb

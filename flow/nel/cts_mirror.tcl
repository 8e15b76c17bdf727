source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design 4_cts_unmirrored
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $grade_trunk_layers -]
set_wire_rc -clock -layer [lindex $grade_trunk_layers 0]

optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# figures
estimate_parasitics -placement
set report $build_dir/reports/cts.txt
report_design_area
report_tns > $report
report_wns >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_place_figures $build_dir/reports/cts_figures.txt

write_db $build_dir/4_cts.odb

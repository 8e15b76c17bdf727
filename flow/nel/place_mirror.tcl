source flow/nel/setup.tcl
load_design 3_place_unmirrored
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

optimize_mirroring
check_placement -verbose

# checks that stop the flow
global_connect
check_supplies
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net
}
check_macros
check_constrained $build_dir/reports/place_check_setup.txt

# figures
estimate_parasitics -placement
set report $build_dir/reports/place.txt
report_design_area > $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_place_figures $build_dir/reports/place_figures.txt

write_db $build_dir/3_place.odb

source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design 5_eco

# database, DEF and netlist, written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
# filler and taps have no Liberty view, so they are found among the LEF masters
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# The technology file names its LEF relative to the DEF, so a copy with full paths of every
# LEF is made next to the DEF. Without it the GDS loses its vias with only a warning.
set channel [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $channel]
close $channel
set lef_files [list $tech_lef]
foreach tag $vt_tags {
  lappend lef_files [kit_lef $tag]
}
foreach macro $macros {
  lappend lef_files [macro_lef $macro]
}
set lef_lines {}
foreach file $lef_files {
  append lef_lines "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_lines technology
set lyt $build_dir/klayout.lyt
set channel [open $lyt w]
puts -nonewline $channel $technology
close $channel

# GDS from the DEF and the cell libraries; the regfile and RAM have no GDS and stay empty
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_${tag}_*.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >& $build_dir/logs/final_gds.log

# figures from extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set report $build_dir/reports/final.txt
report_design_area
report_tns > $report
report_wns >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_place_figures $build_dir/reports/final_figures.txt

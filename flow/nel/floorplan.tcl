source flow/nel/setup.tcl
load_design synth
check_constrained $build_dir/reports/floorplan_check_setup.txt

# scan flops first, so that the starting utilization counts them
source flow/nel/scan.tcl
scan_swap

# The outline was fixed at RTL freeze from 8,907.8 um2 of cells with scan flops and 7,833.2 um2
# of macros at 53% utilization. The core height is a multiple of 2.16 um, where the rows and the
# macros' M4 pin tracks meet, and the side margins take up the rest of the 2:1 die.
set die_width 259.200
set die_height 129.600
set die [list 0 0 $die_width $die_height]
set core [list 3.510 2.160 255.690 127.440]

# starting utilization of this netlist on the frozen outline
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDefUnits]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_area \
  $die_width $die_height]
puts [format "floorplan: starting utilization %.2f%% (target %.0f%%)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $core_utilization}]]

initialize_floorplan -die_area $die -core_area $core -site $site
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilization \
  [expr {($cell_area + $macro_area) / $core_area}]
source $platform_dir/openRoad/make_tracks.tcl

# macros, keep-outs and taps
source flow/nel/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

# one tie cell per load, next to it
set tie_separation 0.5
repair_tie_fanout -separation $tie_separation [lindex $tie_hi 0]/[lindex $tie_hi 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_lo 0]/[lindex $tie_lo 1]

# pins and power grid
source flow/nel/pins.tcl
source flow/nel/pdn.tcl
check_supplies

write_db $build_dir/2_floorplan.odb

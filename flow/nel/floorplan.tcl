source flow/nel/setup.tcl
load_design synth
check_constrained $build_dir/reports/floorplan_check_setup.txt

# scan flops before the sizing, so the core is sized for them
source flow/nel/scan.tcl
scan_swap

# size from the synthesized cells and the macros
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
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

# The die is exactly 2:1. Rows and the M4 tracks of the macro pins meet every 2.16 um, so the
# core height is a multiple of that, which keeps the north regfiles flush and on track. The
# left and right margin then take up the rest, so the utilization comes out exact.
set step $core_height_step
set m $core_margin
set a $die_aspect
set root [expr {sqrt((2 * $m * ($a + 1)) ** 2 - 4 * $a * (4 * $m * $m - $core_target))}]
set die_height [expr {(2 * $m * ($a + 1) + $root) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $m) / $step) * $step}]
while 1 {
  set die_height [expr {$core_height + 2 * $m}]
  set die_width [expr {$a * $die_height}]
  set side_margin [expr {floor(($die_width - $core_target / $core_height) / 2 / $grid_x) * $grid_x}]
  if {$side_margin >= $m / 2} {
    break
  }
  set core_height [expr {$core_height + $step}]
}
set die [list 0 0 $die_width $die_height]
set core [list $side_margin $m [expr {$die_width - $side_margin}] [expr {$die_height - $m}]]
set core_area [expr {($die_width - 2 * $side_margin) * $core_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $cell_area $macro_area [expr {$die_width - 2 * $side_margin}] $core_height $core_area $die_width $die_height]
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

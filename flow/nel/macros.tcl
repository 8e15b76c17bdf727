set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc put_macro {inst x y} {
  set orientation [designed_orientation [macro_slot $inst]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  puts [format "macro %-48s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# find the macros by their masters and names
set table {}
set spill {}
foreach inst [$block getInsts] {
  set slot [macro_slot $inst]
  if {[lindex $slot 0] eq "table"} {
    dict set table [join [lrange $slot 1 end] ""] $inst
  } elseif {[lindex $slot 0] eq "spill"} {
    dict set spill [lindex $slot 1] $inst
  }
}
if {[lsort [dict keys $table]] ne {000 001 010 011 100 101 110 111}} {
  error "macros: the table regfiles found are [dict keys $table], not two sides of two banks of two halves"
}
if {[lsort [dict keys $spill]] ne {0 1}} {
  error "macros: the spill RAMs found are [dict keys $spill], not RAM 0 and RAM 1"
}

set table_master [[dict get $table 000] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set spill_master [[dict get $spill 0] getMaster]
set spill_width [expr {[$spill_master getWidth] / double($dbu)}]
set spill_height [expr {[$spill_master getHeight] / double($dbu)}]

# Table rows flush with the south (side 0) and north (side 1) edges. The two halves of a bank
# face each other across a pin channel that holds the bank's address, read-data and write
# registers, and the banks stand back to back. The north row is mirrored in y so that its
# clock and control pins, at the top of the regfile, face the spine like the south row's.
# Mirrored in y, the north row's M4 pins fall 24 nm off the M4 tracks, where the router cannot
# reach some of them, so that row is lowered by the offset of its first signal pin.
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_grid 0]
set m4_pitch [expr {[lindex $m4_grid 1] - $m4_origin}]
proc track_offset {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set box [$term getBBox]
      return [expr {(([$box yMin] + [$box yMax]) / 2 - $::m4_origin) % $::m4_pitch}]
    }
  }
  error "macros: [$inst getName] has no signal pin"
}
proc put_north {inst x} {
  put_macro $inst $x [expr {$::core_top - $::table_height}]
  set offset [track_offset $inst]
  if {$offset != 0} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - $offset}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-48s lowered by %d nm onto the M4 tracks" [$inst getName] \
      [expr {round($offset * 1000.0 / [[ord::get_db_block] getDefUnits])}]]
  }
}

set x [snap_up [expr {$core_left + $west_zone}] $grid_x]
foreach bank {0 1} {
  set right_x [snap_up [expr {$x + $table_width + $table_channel}] $grid_x]
  put_macro [dict get $table 0${bank}0] $x $core_bottom
  put_macro [dict get $table 0${bank}1] $right_x $core_bottom
  put_north [dict get $table 1${bank}0] $x
  put_north [dict get $table 1${bank}1] $right_x
  set x [snap_up [expr {$right_x + $table_width}] $grid_x]
}
set table_end $x

# The spill RAMs face each other across their channel east of the table, flush with the south
# edge. What is left of the width goes in equal parts to the packer west of them and to the
# drain's output column at the east edge, each at least 14 um wide after the keep-outs so
# that their rows get taps.
set spill_span [expr {2 * $spill_width + $spill_channel}]
set spare [expr {$core_right - $table_end - $spill_span}]
set spill_x [snap_up [expr {$table_end + $spare / 2}] $grid_x]
set ram1_x [snap_up [expr {$spill_x + $spill_width + $spill_channel}] $grid_x]
set packer_gap [expr {$spill_x - $table_end - 2 * $macro_halo}]
set east_zone [expr {$core_right - $ram1_x - $spill_width - $macro_halo}]
set above_spill [expr {$core_top - $core_bottom - $spill_height - $macro_halo}]
foreach {what width} [list "packer gap" $packer_gap "east zone" $east_zone "rows above the spill buffer" $above_spill] {
  if {$width < $min_row_gap} {
    error [format "macros: %s is %.2f um, under %g um" $what $width $min_row_gap]
  }
}
if {$core_top - $core_bottom - 2 * $table_height - 2 * $macro_halo < $min_row_gap} {
  error "macros: the spine between the table rows is under $min_row_gap um"
}
put_macro [dict get $spill 0] $spill_x $core_bottom
put_macro [dict get $spill 1] $ram1_x $core_bottom
puts [format "macros: packer gap %.2f um, east zone %.2f um, spine %.2f um (free of keep-outs)" \
  $packer_gap $east_zone [expr {$core_top - $core_bottom - 2 * $table_height - 2 * $macro_halo}]]

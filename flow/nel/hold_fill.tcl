# The hold ECO's fill, in a session of its own (see hold_eco.tcl): every released filler that
# no new cell covers goes back under its name, master, place and orientation, and only the
# sites left free around the new cells are filled again, by the ECO's fill step (finish_fill,
# which also connects the supplies and checks the placement). Refilling every gap, as the ECO
# does, would shift the fillers of each gap that a new cell entered and rename them.
# Environment: NEL_ECO_IN (the routed database), NEL_ECO_OUT, NEL_FILL_RELEASED (the released
# fillers, as scripts/fill_list.tcl lists them) and NEL_FILL_DISPLACED (the list written of the
# released fillers that new cells cover).
source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design [file rootname [file tail $::env(NEL_ECO_IN)]]
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers

# the spans of the new cells along each row; no other cell moved, so only they cover fill
set new_cells [split [string trim [read [open $build_dir/reports/eco_1_changed.txt r]]] \n]
set spans {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold_fill: new cell $name is not in the database"
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc covered {y x0 x1} {
  if {![dict exists $::spans $y]} {
    return 0
  }
  foreach span [dict get $::spans $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 1
    }
  }
  return 0
}

set channel [open $::env(NEL_FILL_RELEASED) r]
set released [split [string trim [read $channel]] \n]
close $channel
set restored 0
set displaced {}
foreach line $released {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "hold_fill: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "hold_fill: filler $name could not be created"
  }
  $inst setOrient $orient
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  # the origin of a flipped cell is not its lower left corner, so the placed box is compared
  set box [$inst getBBox]
  if {[covered [$box yMin] [$box xMin] [$box xMax]]} {
    odb::dbInst_destroy $inst
    lappend displaced $name
    continue
  }
  incr restored
}
puts "hold_fill: $restored released fillers restored, [llength $displaced] covered by new cells"

finish_fill
set channel [open $::env(NEL_FILL_DISPLACED) w]
puts -nonewline $channel [join $displaced \n]
close $channel
write_db $::env(NEL_ECO_OUT)

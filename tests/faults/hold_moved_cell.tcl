# deliberate test fault: one released cell moved by one site, or removed (NEL_HOLD_FAULT=removed),
# behind the legalisation of the hold repair, which must then stop on its own check
set fault moved
if {[info exists ::env(NEL_HOLD_FAULT)]} {
  set fault $::env(NEL_HOLD_FAULT)
}
if {$fault ni {moved removed}} {
  error "hold_moved_cell: NEL_HOLD_FAULT is $fault, not moved or removed"
}

# The stand-in for repair_timing adds no hold buffers and saves the repair's run time. The check
# after legalisation compares only the cells that were there before the repair and takes the same
# path without new ones.
proc repair_timing {args} {
  puts "hold_moved_cell: repair_timing $args not run"
}

proc first_released_cell {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      return $inst
    }
  }
  error "hold_moved_cell: no locked standard cell to damage"
}

# legalisation as released, then the damage
rename detailed_placement detailed_placement_released
proc detailed_placement {args} {
  detailed_placement_released {*}$args
  set inst [first_released_cell]
  set name [$inst getName]
  set before [cell_state $inst]
  if {$::fault eq "removed"} {
    odb::dbInst_destroy $inst
    puts "hold_moved_cell: $name removed"
    puts "hold_moved_cell: expected error: hold_repair: 1 released cells were removed"
    return
  }

  # unlocked for the move and locked again, because odb refuses to move a locked cell
  lassign [$inst getLocation] x y
  set width [[[$inst getMaster] getSite] getWidth]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $width}] $y
  $inst setPlacementStatus LOCKED
  puts "hold_moved_cell: $name moved by one site ($width nm)"
  puts "hold_moved_cell: expected error: hold_repair: released cell $name changed from {$before} to {[cell_state $inst]}"
}

source flow/nel/hold_repair.tcl
puts "hold_moved_cell: the hold repair finished without stopping"

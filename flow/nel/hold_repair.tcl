# The hold ECO's repair, in a session of its own (see hold_eco.tcl): reads the released
# database and its extraction, adds hold buffers at the endpoints under the margin below, places
# them in free sites with every cell of the released database locked, routes globally in
# increments and writes the database for detailed routing with the wires of every touched net
# removed, as the ECO's repair does (eco_repair.tcl). Nothing else is repaired: no resizing, no
# setup repair and no slew repair, so that the released cells and the clock tree stay as they are.
source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design [file rootname [file tail $::env(NEL_ECO_IN)]]
set block [ord::get_db_block]
set repaired $build_dir/eco_1_repaired.odb
file delete $repaired

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $grade_trunk_layers -]
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15

foreach corner {slow fast} {
  read_spef -corner $corner $::env(NEL_ECO_SPEF)
}

# the ECO repair's procedures: say (a line to the report), and each cell's master and place and
# each net's pins as the repair records them
source flow/nel/source_procs.tcl
source_procs flow/nel/eco_repair.tcl {say cell_state net_pins}

# The target is 6 ps at sign-off. This session times both corners at once with the flow's
# constraints, which read hold on register paths never above sign-off (at FF 2.30 ps here
# against sign-off's 3.34 ps on the released database) but on the ring input ports up to 1.6 ps
# above it (see eco_repair.tcl). Paths captured by ring_clk therefore take 1.6 ps more hold
# uncertainty here. The new wires of a rerouted net cost up to 1.2 ps (ECO rounds of runs R5
# and R10), so the repair aims at the target plus that loss and 0.3 ps to spare.
# Setup keeps 5 ps at the slow corner: no buffer goes in where it would take setup below that.
set hold_target 6.0
set hold_margin [expr {$hold_target + 1.2 + 0.3}]
set setup_margin 5.0
set_clock_uncertainty -hold [expr {8 + 1.6}] [get_clocks ring_clk]

proc figures {} {
  set figures {}
  foreach {check side} {setup max hold min} {
    foreach corner {slow fast} {
      lappend figures "$check $corner [format %.2f [sta::worst_slack -corner $corner -$side]]"
    }
  }
  return [join $figures {, }]
}
say "hold_eco: released database, [figures] ps in this session"

# The fillers leave the rows so that the new cells find free sites; the ECO's fill step puts
# them back after routing, with the same names wherever no new cell landed.
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Every cell of the released database is locked, so that legalisation moves only new cells.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 2
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    lappend added $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The repair may only add cells: a released cell that was removed, resized or moved stops the ECO.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    incr kept
    if {[dict get $cells $name] ne [cell_state $inst]} {
      error "hold_repair: released cell $name changed from {[dict get $cells $name]} to {[cell_state $inst]}"
    }
  }
}
if {$kept != [dict size $cells]} {
  error "hold_repair: [expr {[dict size $cells] - $kept}] released cells were removed"
}
if {[llength $added] == 0} {
  error "hold_repair: no hold buffer was added"
}

# nets whose pins changed: the ones that the new buffers split and the buffers' own
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion_1.rpt
say "hold_eco: [llength $added] hold buffers added, [dict size $touched] nets to route again ($destroyed had wires)"
say "hold_eco: after the repair, before routing, [figures] ps in this session"

# the new cells, with their masters and places, for the run record and the picture
set channel [open $build_dir/reports/eco_1_changed.txt w]
puts $channel [join [lmap inst $added {$inst getName}] \n]
close $channel
set channel [open $build_dir/reports/hold_buffers.txt w]
foreach inst $added {
  puts $channel "[$inst getName] [[$inst getMaster] getName] [lmap v [$inst getOrigin] {format %.3f [expr {$v / 1000.0}]}]"
}
close $channel
write_db $repaired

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

# Port budgets. The constraints count each input port's budget from the register whose clock
# arrival lies nearest the clock's mean (at_mean_arrival). Sign-off and make hold-count read the
# constraints one corner a session after the extraction, so at FF their register lies at the FF
# mean. This session chose its register before the extraction was read and with both corners
# loaded, and at FF that register's arrival can lie above the mean: the port endpoints then read
# hold here above sign-off by as much (run R21: +3.22 ps at FF after its hold ECO, 52 port
# endpoints a mode under the target). The offset is measured here, after the extraction, and
# added to the hold uncertainty at the clock pins of every register that captures from an input
# port, with 0.5 ps more for sign-off's own register, which lies near the mean but not on it.
set port_spare 0.5
proc reference_offset_ps {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set reference {}
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    lappend reference $::clock_arrival::chosen($key)
  }
  if {[llength $reference] != 1} {
    error "hold_repair: [llength $reference] reference registers for the port budgets of $name"
  }
  set at [::clock_arrival::at_vertex [lindex [[lindex $reference 0] vertices] 0] rise 1]
  if {![dict exists $at $name fast] || ![dict exists $means fast]} {
    error "hold_repair: no fast-corner arrival for $name at its reference register or its mean"
  }
  set offset [expr {([dict get $at $name fast] - [dict get $means fast]) * 1e12}]
  if {abs($offset) > 50} {
    error "hold_repair: reference offset of $name reads $offset ps, not a figure in ps"
  }
  return $offset
}
set port_offset 0.0
foreach clock {clk ring_clk} {
  set offset [reference_offset_ps $clock]
  say "hold_eco: port budgets of $clock count from a register [format %+.2f $offset] ps off the FF mean in this session"
  set port_offset [expr {max($port_offset, $offset)}]
}
set port_extra [expr {$port_offset + $port_spare}]
set session_uncertainty [dict create clk 8.0 ring_clk [expr {8 + 1.6}]]
set port_ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
  -slack_max [expr {$hold_margin + $port_extra + 20}] -group_path_count 200000 -endpoint_path_count 1]
set capture_pins [dict create clk {} ring_clk {}]
set probe {}
foreach end $port_ends {
  set pin [[$end path] pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  set clock [sta::get_name [$end target_clk]]
  if {![dict exists $capture_pins $clock]} {
    error "hold_repair: port endpoint [get_full_name $pin] is captured by $clock"
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock]} {
      dict lappend capture_pins $clock $clock_pin
    }
  }
  if {$probe eq ""} {
    set probe [list $pin [expr {[$end slack] * 1e12}]]
  }
}
if {$probe eq ""} {
  error "hold_repair: no register captures from an input port"
}
dict for {clock clock_pins} $capture_pins {
  if {[llength $clock_pins]} {
    set_clock_uncertainty -hold [expr {[dict get $session_uncertainty $clock] + $port_extra}] $clock_pins
  }
  say "hold_eco: [llength [lsort -unique $clock_pins]] registers on $clock capture from input ports, [format %.2f $port_extra] ps more hold uncertainty at their clock pins"
}
# the uncertainty takes effect: the first endpoint's slack falls by the figure added
lassign $probe pin before
set after [expr {[[lindex [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to $pin] 0] slack] * 1e12}]
if {abs($before - $after - $port_extra) > 0.05} {
  error "hold_repair: hold at [get_full_name $pin] went from $before to $after ps, not $port_extra ps lower"
}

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

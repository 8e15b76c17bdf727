# One ECO round's repair, in a session of its own (see eco.tcl): reads the routed database and
# its extraction, reports the round before, and unless hold and setup are met or the rounds are
# spent, repairs slew, setup and hold, legalises the new cells, routes globally in increments
# and writes the database for detailed routing with the wires of every touched net removed.
source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design [file rootname [file tail $::env(NEL_ECO_IN)]]
set block [ord::get_db_block]
set round $::env(NEL_ECO_ROUND)
set repaired $build_dir/eco_${round}_repaired.odb
file delete $repaired

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $grade_trunk_layers -]
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15

foreach corner {slow fast} {
  read_spef -corner $corner $::env(NEL_ECO_SPEF)
}

# This session reads hold above sign-off on the input ports, whose budgets mix both corners'
# clock latency here, and never above it on register paths: by 1.6 ps on the ring ports and by
# 2.55 ps on ev_i_data[37] in run R20. A round is therefore accepted only above that floor. On
# run R5's database hold at FF came out at 0.84 ps after a repair to 2 ps, 1.16 ps lost to the
# new wires; the margin is the floor plus that loss, rounded up.
# A net that repair_design splits keeps its old parasitics until the next extraction, and the
# next round mends what that hid.
set eco_setup_margin 5
set eco_hold_floor 3
set eco_hold_margin 4.5

proc say {line} {
  puts $line
  set channel [open $::env(NEL_ECO_REPORT) a]
  puts $channel $line
  close $channel
}

# A clock buffer that drives more than 8 buffers can leave its far loads above the
# specification's 75 ps tree pin slew once routed (84.2 ps at SS in run R18, from a root buffer
# of a table bank with 16 loads). Such a buffer gets a twin beside the farther half of its
# loads, driven from the same net, so that no clock level is added. The aim leaves 5 ps for the
# new wires, which this session does not see until the next extraction. Register clock pins have
# their own aim, since sign-off holds them to 60 ps at TT: in run R20 a leaf buffer with 8 loads,
# two of them 20 um away, left 69.8 ps at SS and 66.1 ps at TT on those two. SS reads about 6%
# above TT there, so 58 ps at SS keeps TT under 55 ps before the new wires.
set eco_clock_slew_aim 70
set eco_register_clock_slew_aim 58
set eco_clock_fanout 4

proc slow_clock_drivers {} {
  set drivers {}
  foreach cell [get_cells clkbuf_*] {
    set output [get_pins -of_objects $cell -filter direction==output]
    set net [get_nets -of_objects $output]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -of_objects $net -filter direction==input]
    if {[llength $loads] <= $::eco_clock_fanout} {
      continue
    }
    set worst 0
    set slow 0
    foreach pin $loads {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      set register [expr {[get_property $pin lib_pin_name] eq "CLK" &&
                          ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]}]
      if {$slew > $::eco_clock_slew_aim || ($register && $slew > $::eco_register_clock_slew_aim)} {
        set slow 1
      }
    }
    if {$slow} {
      lappend drivers [list [sta::sta_to_db_inst $cell] $worst]
    }
  }
  return $drivers
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_clock_driver {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  lassign [center $inst] x0 y0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
    }
  }
  set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load distance iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  return [llength $far]
}

set slow_drivers [slow_clock_drivers]

set figures {}
foreach {check side} {setup max hold min} {
  foreach corner {slow fast} {
    lappend figures "$check $corner [format %.2f [sta::worst_slack -corner $corner -$side]]"
  }
}
set before [expr {$round == 1 ? "as routed" : "after round [expr {$round - 1}]"}]
say "eco: $before, [join $figures {, }] ps"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= 0 && $hold >= $eco_hold_floor && [llength $slow_drivers] == 0} {
  say "eco: closed $before, setup >= 0 and hold >= $eco_hold_floor ps"
  exit
}
if {$::env(NEL_ECO_LAST)} {
  say "eco: not closed after [expr {$round - 1}] rounds"
  exit
}

# each cell's master and place, and each net's pins
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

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

# Cells that were there before stay locked, so only new and resized cells move in legalisation.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach driver $slow_drivers {
  lassign $driver inst worst
  set moved [split_clock_driver $inst]
  say "eco: round $round, clock buffer [$inst getName] ([format %.1f $worst] ps at a load) gets a twin for $moved of its loads"
}
repair_design_all
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent 2
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets that are new, whose pins changed, or whose cells were added, resized or moved
set touched {}
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
    continue
  }
  lappend changed $name
  if {![dict exists $cells $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
if {[dict size $touched] == 0} {
  global_route -end_incremental
  say "eco: round $round changed nothing"
  exit
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion_$round.rpt
say "eco: round $round, [llength $changed] cells added, resized or moved ($added added), [dict size $touched] nets to route again ($destroyed had wires)"

set channel [open $build_dir/reports/eco_${round}_changed.txt w]
puts $channel [join $changed \n]
close $channel
write_db $repaired

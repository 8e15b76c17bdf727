source flow/nel/setup.tcl
load_design 3_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# trunk nets route on the grade's trunk layers, leaf nets on the signal layers
set trunk_layers [join $grade_trunk_layers -]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $trunk_layers
set_wire_rc -clock -layer [lindex $grade_trunk_layers 0]

# SLVT clock buffers, since nine LVT stages at SS come to well over the 350 ps insertion target
set trunk_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL
set gates_per_net 12
set macro_buffer BUFx12f_ASAP7_75t_SL

# The macros run 10 ps ahead of the registers to save hold buffers on their inputs. A lead of
# 30 ps put the macro clock pins 84 ps from the latest register in run R3, over the 80 ps skew.
set macro_lead 10e-12
set macro_count 0
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# keep-out boxes of the macros, in um
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo - 0.5}] [expr {[$box yMin] / double($dbu) - $macro_halo - 0.5}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo + 0.5}] [expr {[$box yMax] / double($dbu) + $macro_halo + 0.5}]]
  }
}

# nearest point outside every macro, on the row and site grid
proc legal_point {x y} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      foreach move [lsort -real -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x > $::core_left && $new_x < $::core_right - 2 && $new_y > $::core_bottom && $new_y < $::core_top - 0.3} {
          break
        }
      }
      set x $new_x
      set y $new_y
    }
  }
  set x [expr {$::core_left + round(($x - $::core_left) / 0.054) * 0.054}]
  set y [expr {$::core_bottom + floor(($y - $::core_bottom) / 0.27) * 0.27}]
  return [list $x $y]
}

# The M7 power straps, as x spans in um. A vertical trunk run under one of them cannot use M7.
# In run R8 the router took 147.6 um of vertical trunk runs to M5, which left 89.8% of the
# trunk on M6 and M7, and about 115 um of them lay at the x of trunk and gate buffers under or
# at the edge of a strap. Run R9, with this clearance, still put 138.5 um on M5 (89.2%), some
# of it up to 1.8 um from any strap, so the straps are not the only cause.
set m7_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
set m7_straps [lsort -unique -real -index 0 $m7_straps]
set strap_clearance 0.7

# The straps stand in VDD and VSS pairs 0.128 um apart, so straps closer than a buffer and the
# clearance on both sides are one band; cleared of the first strap of a pair alone, a buffer
# landed on the second (12 trunk and gate buffers in run R9).
set bands {}
foreach strap $m7_straps {
  lassign $strap left right
  if {[llength $bands] && $left - [lindex $bands end 1] < 2 * $strap_clearance + 1.5} {
    lset bands end 1 [expr {max([lindex $bands end 1], $right)}]
  } else {
    lappend bands [list $left $right]
  }
}
set m7_straps $bands

# a cell of this width at x, moved the least so that it stands clear of every M7 strap
proc clear_of_straps {x width} {
  foreach strap $::m7_straps {
    lassign $strap left right
    if {$x + $width > $left - $::strap_clearance && $x < $right + $::strap_clearance} {
      set to_left [expr {$left - $::strap_clearance - $width}]
      set to_right [expr {$right + $::strap_clearance}]
      return [expr {$x - $to_left < $to_right - $x ? $to_left : $to_right}]
    }
  }
  return $x
}

set db [ord::get_db]
proc place_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {[string match clk_trunk_* $name] || [string match clk_gates_* $name]} {
    set x [clear_of_straps $x [expr {[[$::db findMaster $master] getWidth] / double($::dbu)}]]
  }
  lassign [legal_point $x $y] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# H-tree from the middle of the core: branches halve the region in x, then y, down to a
# leaf every 30 um or so, with buffers at the centre, the first split, the third split and the leaves
set columns 8
set rows 4
set levels 5
set buffered_levels {0 1 3 5}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]

proc branch_offset {level} {
  set horizontal_splits [expr {($level + 1) / 2}]
  set vertical_splits [expr {$level / 2}]
  if {$level % 2} {
    return [list [expr {$::core_width / (2 ** ($horizontal_splits + 1))}] 0]
  }
  return [list 0 [expr {$::core_height / (2 ** ($vertical_splits + 1))}]]
}

proc leaf_points {level x y path} {
  if {$level == $::levels} {
    return [list [list $path $x $y]]
  }
  lassign [branch_offset [expr {$level + 1}]] dx dy
  return [concat \
    [leaf_points [expr {$level + 1}] [expr {$x - $dx}] [expr {$y - $dy}] ${path}0] \
    [leaf_points [expr {$level + 1}] [expr {$x + $dx}] [expr {$y + $dy}] ${path}1]]
}

# leaves that would stand inside a macro are left out
set leaves {}
foreach leaf [leaf_points 0 $center_x $center_y ""] {
  lassign $leaf path x y
  lassign [legal_point $x $y] legal_x legal_y
  if {abs($legal_x - $x) + abs($legal_y - $y) < 0.3 * $core_width / $columns} {
    dict set leaves $path [list $legal_x $legal_y]
  }
}
puts "cts: [dict size $leaves] of [expr {$columns * $rows}] leaf positions are outside the macros"

proc term_point {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc nearest_leaf {point {among {}}} {
  lassign $point x y
  set best ""
  set best_distance 1e9
  dict for {path leaf} $::leaves {
    if {[llength $among] && $path ni $among} {
      continue
    }
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set best $path
      set best_distance $distance
    }
  }
  return $best
}

# Terms grouped by nearest leaf. A group under the minimum joins the nearest large one next to
# it, because a small group gets fewer stages from the tree builder and would run early. A group
# with no large neighbour stays alone and is balanced by delay buffers, since one gate clone
# that gathered a whole row of small groups spanned 180 um and ran 50 ps late.
set merge_distance [expr {1.3 * max($core_width / $columns, $core_height / $rows)}]
proc group_by_leaf {terms minimum} {
  set groups {}
  foreach term $terms {
    dict lappend groups [nearest_leaf [term_point $term]] $term
  }
  set large {}
  dict for {path members} $groups {
    if {[llength $members] >= $minimum} {
      lappend large $path
    }
  }
  if {[llength $large] == 0} {
    set sizes {}
    dict for {path members} $groups {
      lappend sizes [list $path [llength $members]]
    }
    set large [list [lindex [lsort -integer -decreasing -index 1 $sizes] 0 0]]
  }
  set merged {}
  dict for {path members} $groups {
    if {$path ni $large} {
      lassign [dict get $::leaves $path] x y
      set nearest [nearest_leaf [list $x $y] $large]
      lassign [dict get $::leaves $nearest] large_x large_y
      if {abs($large_x - $x) + abs($large_y - $y) <= $::merge_distance} {
        set path $nearest
      }
    }
    dict lappend merged $path {*}$members
  }
  return $merged
}
set minimum_group 16

# sinks of the core clock
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set registers {}
set gates {}
set macros_on_clock {}
foreach term [$clock_net getITerms] {
  if {[$term isOutputSignal]} {
    continue
  }
  set master [[$term getInst] getMaster]
  if {[$master isBlock]} {
    lappend macros_on_clock $term
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$term getInst]
  } else {
    lappend registers $term
  }
}
dict for {path members} [group_by_leaf $registers $minimum_group] {
  foreach term $members {
    dict lappend sinks $path [list $term register]
  }
}
set register_leaves [dict keys $sinks]
foreach term $macros_on_clock {
  dict lappend sinks [nearest_leaf [term_point $term] $register_leaves] [list $term macro]
}

# A clock gate whose registers lie under several leaves is cloned, one gate a leaf, so that
# every gated net stays as compact as a leaf net. The gates are SLVT like the buffers, and x3,
# since the gated trees set the latest arrival and an x1 gate took 42 ps at SS.
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach term [$gated_net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  $gate swapMaster $gate_master
  if {[llength $loads] == 0} {
    dict lappend sinks [nearest_leaf [term_point [$gate findITerm CLK]]] [list [$gate findITerm CLK] gate]
    continue
  }
  set first 1
  dict for {path members} [group_by_leaf $loads $minimum_group] {
    if {$first} {
      set inst $gate
      set first 0
    } else {
      set inst [odb::dbInst_create $block $gate_master [$gate getName]_clone$clones]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_clone$clones]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach term $members {
        $term disconnect
        $term connect $net
      }
      incr clones
    }
    set x 0.0
    set y 0.0
    foreach term $members {
      lassign [term_point $term] term_x term_y
      set x [expr {$x + $term_x / [llength $members]}]
      set y [expr {$y + $term_y / [llength $members]}]
    }
    lassign [legal_point $x $y] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict lappend sinks $path [list [$inst findITerm CLK] gate]
  }
}
puts "cts: [llength $gates] clock gates, $clones clones"

# root buffer next to the pin, then the trunk down to the leaves
foreach term [$clock_net getITerms] {
  $term disconnect
}
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_net [place_buffer clk_trunk_root $trunk_buffer [expr {$core_left + 1.0}] $pin_y $clock_net]

# The run from the root at the west edge to the centre is 125 um of M6. Driven from one end it
# reached 83 ps of slew at the centre buffer in run R4, so a repeater stands halfway.
set root_net [place_buffer clk_trunk_feed $trunk_buffer [expr {($core_left + 1.0 + $center_x) / 2}] $pin_y $root_net]

set leaf_nets {}
set register_nets {}
set macro_pins {}
# The clock gates of a region are fed by a trunk buffer of their own beside the region's last
# trunk buffer, because with the gate buffers on the same net as the leaf buffers one net of
# trial T3 carried 18 loads and reached 80 ps of slew at SS.
set gate_feed_level [lindex $buffered_levels end-1]
set gate_feed_buffer BUFx24_ASAP7_75t_SL
proc build_trunk {level x y path net {gate_net ""}} {
  set used 0
  foreach leaf [dict keys $::sinks] {
    if {[string match ${path}* $leaf]} {
      set used 1
    }
  }
  if {!$used} {
    return
  }
  if {$level == $::levels && [lsearch -index 1 [dict get $::sinks $path] register] < 0
      && [lsearch -index 1 [dict get $::sinks $path] gate] < 0} {
    return
  }
  set parent $net
  if {$level in $::buffered_levels} {
    if {$level == 0} {
      set name clk_trunk_center
    } elseif {$level == $::levels} {
      set name clk_trunk_leaf_$path
    } else {
      set name clk_trunk_${level}_$path
    }
    set net [place_buffer $name $::trunk_buffer $x $y $net]
  }
  if {$level == $::gate_feed_level} {
    set gated 0
    dict for {leaf members} $::sinks {
      if {[string match ${path}* $leaf] && [lsearch -index 1 $members gate] >= 0} {
        set gated 1
      }
    }
    if {$gated} {
      set gate_net [place_buffer clk_trunk_${level}_${path}_gates $::gate_feed_buffer $x $y $parent]
    }
  }
  if {$level == $::levels} {
    lappend ::leaf_nets [$net getName]
    set gates_here {}
    foreach sink [dict get $::sinks $path] {
      lassign $sink term kind
      if {$kind eq "register"} {
        $term connect $net
        if {[lindex $::register_nets end] ne [$net getName]} {
          lappend ::register_nets [$net getName]
        }
      } elseif {$kind eq "macro"} {
        dict lappend ::macro_pins [$net getName] $term
      } else {
        lappend gates_here $term
      }
    }

    # The clock gates of a leaf hang through buffers of their own beside the leaf buffer on the
    # region's gate feed. A gate and its subtree then stand in place of the leaf buffer and its
    # subtree, where a gate below the leaf buffer made the gated trees the latest by a stage.
    set gates_here [lsort -real -index 0 -command {apply {{a b} {
      expr {[lindex [term_point $a] 0] < [lindex [term_point $b] 0] ? -1 : 1}
    }}} $gates_here]
    for {set first 0} {$first < [llength $gates_here]} {incr first $::gates_per_net} {
      set group [lrange $gates_here $first [expr {$first + $::gates_per_net - 1}]]
      set feed [expr {$gate_net eq "" ? $parent : $gate_net}]
      set group_net [place_buffer clk_gates_${path}_[expr {$first / $::gates_per_net}] $::trunk_buffer $x $y $feed]
      foreach term $group {
        $term connect $group_net
      }
    }
    return
  }
  lassign [branch_offset [expr {$level + 1}]] dx dy
  build_trunk [expr {$level + 1}] [expr {$x - $dx}] [expr {$y - $dy}] ${path}0 $net $gate_net
  build_trunk [expr {$level + 1}] [expr {$x + $dx}] [expr {$y + $dy}] ${path}1 $net $gate_net
}
build_trunk 0 $center_x $center_y "" $root_net
puts "cts: [llength $leaf_nets] leaf buffers"

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "cts: [llength $gated_nets] gated nets"

# leaf level and the ring clock tree, whose root buffer stands at its pin
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_loads [$ring_port_net getITerms]
set pin_box [[$block findBTerm ring_clk] getBBox]
set ring_net [place_buffer clk_ring_root $trunk_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
  [expr {$core_top - 1.0}] $ring_port_net]
foreach term $ring_loads {
  $term disconnect
  $term connect $ring_net
}
set ring_net [$ring_net getName]
detailed_placement
# Sink clusters are kept to 35 um, because the template registers behind one gate spread over
# up to 80 um and their clock pins reached 56.7 ps of slew at TT in trial T3.
clock_tree_synthesis -clk_nets [join [concat $register_nets $gated_nets [list $ring_net]] " "] \
  -root_buf [lindex $leaf_buffers end] -buf_list $leaf_buffers -sink_clustering_enable \
  -sink_clustering_max_diameter 35 -apply_ndr none

# the tree builder moves the ring root towards its registers, so it goes back under the pin
set ring_root [$block findInst clk_ring_root]
lassign [legal_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {$core_top - 1.0}]] x y
$ring_root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

# the tree builder also moves the trunk's leaf buffers, so every trunk and gate buffer is put
# clear of the M7 straps again
set cleared 0
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]] && ![string match clk_gates_* [$inst getName]]} {
    continue
  }
  lassign [$inst getOrigin] x y
  set x [expr {$x / double($dbu)}]
  set new_x [clear_of_straps $x [expr {[[$inst getMaster] getWidth] / double($dbu)}]]
  if {$new_x != $x} {
    lassign [legal_point $new_x [expr {$y / double($dbu)}]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr cleared
  }
}
puts "cts: $cleared trunk and gate buffers moved clear of the M7 straps"

# Leaf nets of the tree builder that spread over more than 40 um are split in two, each half
# driven by a copy of the leaf buffer at its centroid. In run R5 the worst register clock pins
# at TT (64.4 ps) sat on leaf nets of 13 to 17 registers, each driven by a BUFx12f and spanning
# 47 to 59 um, so the wire and not the driver set the slew there.
set split_span 40.0
set splits 0
foreach net [$block getNets] {
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    # the tree builder's dummy loads (clkload*) go with their half: in runs R7 and R9 the worst
    # register clock pin at TT (59.0 and 61.9 ps) sat on a leaf net that one of them had kept
    # from being split
    if {![string match clkload* [[$term getInst] getName]]
        && (![[[$term getInst] getMaster] isSequential] || [string match ICG* [[[$term getInst] getMaster] getName]])} {
      set leaf 0
    }
    lappend loads [list {*}[term_point $term] $term]
  }
  if {!$leaf || [llength $loads] < 4} {
    continue
  }
  set xs [lsort -real [lmap load $loads {lindex $load 0}]]
  set ys [lsort -real [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $split_span} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set moved [lrange $loads $half end]
  set x 0.0
  set y 0.0
  foreach load $moved {
    set x [expr {$x + [lindex $load 0] / [llength $moved]}]
    set y [expr {$y + [lindex $load 1] / [llength $moved]}]
  }
  set clone [place_buffer [$driver getName]_split [[$driver getMaster] getName] $x $y [[$driver findITerm A] getNet]]
  foreach load $moved {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $clone
  }
  set x 0.0
  set y 0.0
  foreach load [lrange $loads 0 [expr {$half - 1}]] {
    set x [expr {$x + [lindex $load 0] / $half}]
    set y [expr {$y + [lindex $load 1] / $half}]
  }
  lassign [legal_point $x $y] x y
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr splits
}
puts "cts: $splits leaf nets split"

# Each macro gets a buffer of its own next to its clock pins on the leaf net, and is balanced
# to run ahead of the registers, which cuts the hold buffers on the macro inputs.
set macro_nets {}
dict for {leaf_net terms} $macro_pins {
  foreach term $terms {
    dict lappend by_macro [[$term getInst] getName] $term
  }
  dict for {name macro_terms} $by_macro {
    lassign [term_point [lindex $macro_terms 0]] x y
    set net [place_buffer clk_macro_$macro_count $macro_buffer $x $y [$block findNet $leaf_net]]
    foreach term $macro_terms {
      $term connect $net
    }
    lappend macro_nets [$net getName]
    incr macro_count
  }
  unset by_macro
}

# The tree builder balances each net on its own, so the trees below a gate or a small leaf
# come out early. Each early tree gets delay buffers at its root until its latest register is
# within about one buffer delay of the latest tree.
proc tree_registers {net {with_macros 0}} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {[$master isBlock] && !$with_macros || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      } elseif {[[[$term getInst] findITerm Y] getNet] ne "NULL"} {
        lappend nets [[[$term getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

set delay_count 0
proc delay_tree {net count {loads {}}} {
  if {[llength $loads] == 0} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || [string match ICG* [[$inst getMaster] getName]] || [string match clk_macro_* [$inst getName]]
          || [string match clk_gates_* [$inst getName]]} {
        continue
      }
      lappend loads $term
    }
  }
  lassign [term_point [lindex $loads 0]] x y
  set input $net
  for {set i 0} {$i < $count} {incr i} {
    set master $::delay_buffer
    if {$i == $count - 1 && [llength $loads] > 1} {
      set master $::trunk_buffer
    }
    set input [place_buffer clk_delay_$::delay_count $master $x $y $input]
    incr ::delay_count
  }
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
}

set_propagated_clock [all_clocks]
set trees {}
foreach name [concat $register_nets $gated_nets] {
  dict set trees $name [tree_registers [$block findNet $name]]
}
foreach name $macro_nets {
  dict set trees $name [tree_registers [$block findNet $name] 1]
}
# The trees are balanced on global-route parasitics. Balanced on placement estimates, the trees
# moved by 2 to 34 ps apart once extracted in run R4, and the latest one had been padded.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.15
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing

# A delay buffer adds 25 to 35 ps at SS on global-route parasitics. A smaller step overshot, and
# the padded trees became the latest ones.
set delay_step 30e-12
set previous_target 1
foreach round {1 2 3 4 5} {
  sta::worst_slack_cmd max
  set latest {}
  dict for {name pins} $trees {
    dict set latest $name [latest_arrival $pins]
  }
  set target [tcl::mathfunc::max {*}[dict values [dict remove $latest {*}$macro_nets]]]
  set latest_tree [lindex [lsort -stride 2 -index 1 -real -decreasing [dict remove $latest {*}$macro_nets]] 0]
  if {$target > $previous_target + 3e-12} {
    puts [format "cts: balance round %d stopped, the latest tree %s moved to %.1f ps" $round $latest_tree [expr {$target * 1e12}]]
    break
  }
  set previous_target $target
  set counts {}
  dict for {name time} $latest {
    set goal [expr {$name in $macro_nets ? $target - $macro_lead : $target}]
    set count [expr {int(($goal - $time) / $delay_step)}]
    if {$count > 0} {
      dict set counts $name $count
    }
  }
  # A register that the tree builder hung on a higher level of its tree stays early however the
  # tree is padded: in run R6 one register at 261 ps set the skew, 34 ps before the next one.
  # Where a tree needs no padding, each register more than two delay steps before the latest
  # tree gets delay buffers of its own next to its clock pin.
  set early {}
  dict for {name pins} $trees {
    if {$name in $macro_nets || [dict exists $counts $name]} {
      continue
    }
    foreach pin $pins {
      set time [latest_arrival [list $pin]]
      if {$target - $time > 2 * $delay_step} {
        dict set early $pin [expr {int(($target - $time) / $delay_step) - 1}]
      }
    }
  }
  puts [format "cts: balance round %d, latest tree %s at %.1f ps, earliest %.1f ps, %d trees and %d registers to delay" \
    $round $latest_tree [expr {$target * 1e12}] [expr {[tcl::mathfunc::min {*}[dict values [dict remove $latest {*}$macro_nets]]] * 1e12}] \
    [dict size $counts] [dict size $early]]
  if {[dict size $counts] == 0 && [dict size $early] == 0} {
    break
  }

  global_route -start_incremental
  dict for {name count} $counts {
    if {$name in $macro_nets} {
      set input [[$block findNet $name] getFirstDriverInst]
      delay_tree [[$input findITerm A] getNet] $count [list [$input findITerm A]]
    } else {
      delay_tree [$block findNet $name] $count
    }
  }
  dict for {pin count} $early {
    set term [sta::sta_to_db_pin $pin]
    delay_tree [$term getNet] $count [list $term]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# The trees are balanced where their cells stand now. In run R6 the later legalisations, around
# the repair below and the hold buffers of the routing stage, moved 1,294 of the 2,997 clock tree
# cells, delay buffers by up to 11 um, and the tree of three registers behind one of them became
# the latest by 15 ps. Every cell of both clock networks is therefore fixed from here on.
proc fix_clock_cells {port} {
  set fixed 0
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$term isOutputSignal] || [$master isBlock]
          || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr fixed
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $fixed
}
puts "cts: [expr {[fix_clock_cells clk] + [fix_clock_cells ring_clk]}] clock tree cells fixed in place"

# scan chains follow the leaf nets
source flow/nel/scan.tcl
scan_reorder

# Timing with the built tree. Hold waits for the global route, since the trees were balanced on
# its parasitics, and a hold repair on placement estimates here put in 3,400 buffers against
# skews that the routed tree does not have.
set ::clock_tree_built 1
read_constraints flow/nel/nel.sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_design_all
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 100 \
  -max_buffer_percent $max_repair_buffer_percent
detailed_placement

# The mirroring step runs in a session of its own (cts_mirror.tcl) on this database read back.
# It settles ties between nets of equal wire length in the order of the nets' addresses in
# memory. In this session that order follows everything the steps above allocated, and from one
# placement it mirrored 18,465 cells in some builds and 18,466 in others. In a session that only
# reads the database, the order follows the database alone.
write_db $build_dir/4_cts_unmirrored.odb

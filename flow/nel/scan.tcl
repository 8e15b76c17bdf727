set scan_chains {clk {0 1 2 3 4 5 6} ring_clk {7}}
set scan_reset_ports {rst_n ring_rst_n}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc scan_domain {inst} {
  global scan_domain_of
  set name [$inst getName]
  if {![info exists scan_domain_of($name)]} {
    set root ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [string match -nocase *clk [[$term getMTerm] getName]]} {
        set root [scan_clock_root [$term getNet]]
        break
      }
    }
    set scan_domain_of($name) $root
  }
  return $scan_domain_of($name)
}

# clock domains and reset ports in the combinational fan-in of a net
proc scan_sources {net} {
  global scan_sources_of
  if {$net eq "NULL"} {
    return {}
  }
  set id [$net getId]
  if {[info exists scan_sources_of($id)]} {
    return $scan_sources_of($id)
  }
  set scan_sources_of($id) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::scan_reset_ports} {
      lappend sources [$bterm getName]
    }
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} {
      lappend sources [scan_domain $inst]
    } elseif {![string match {TIE*} [$master getName]] && ![string match ICG* [$master getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend sources {*}[scan_sources [$term getNet]]
        }
      }
    }
  }
  set scan_sources_of($id) [lsort -unique $sources]
  return $scan_sources_of($id)
}

# first stage of a synchronizer: its data comes from the other clock or a reset pin
proc scan_first_stage {inst} {
  set domain [scan_domain $inst]
  foreach source [scan_sources [[$inst findITerm D] getNet]] {
    if {$source ne "" && $source ne $domain} {
      return 1
    }
  }
  return 0
}

# DFFHQN to SDFH of the same drive, with SE on scan_en and SI left for the stitch
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[123]_ASAP7_75t_.+)$} [[$inst getMaster] getName] -> variant]} {
      continue
    }
    set master [$db findMaster SDFH$variant]
    if {$master eq "NULL"} {
      error "scan: no SDFH$variant for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  set left {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![scan_is_flop $inst]} {
      lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength $left]} {
    error "scan: flops without a scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped for SDFH"
}

# serpentine order: bands across the group, alternate bands run back
proc scan_serpentine {insts} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {max(1.0, double($x_max - $x_min) * ($y_max - $y_min))}]
  set band [expr {max(1.0, 2 * sqrt($area / [llength $insts]))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - $y_min) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc scan_fanout_tree {net loads level} {
  global scan_buffer scan_enable_fanout
  set block [ord::get_db_block]
  if {[llength $loads] <= $scan_enable_fanout} {
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    return
  }
  set master [[ord::get_db] findMaster $scan_buffer]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    set name ${level}_[llength $inputs]
    set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
    set buffer [odb::dbInst_create $block $master scan_en_buffer_$name]
    set output [odb::dbNet_create $block scan_en_$name]
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach term $group {
      $term disconnect
      $term connect $output
      lassign [[$term getInst] getLocation] term_x term_y
      incr x $term_x
      incr y $term_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  scan_fanout_tree $net $inputs [expr {$level + 1}]
}

# a chain must not end on the first stage of a synchronizer, so the nearest other flop moves to the end
proc scan_clear_end {chain number} {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0 && [scan_first_stage [lindex $chain $position]]} {incr position -1} {}
  if {$position < 0} {
    error "scan: chain $number holds only synchronizer first stages"
  }
  if {$position == $last} {
    return $chain
  }
  set moved [lindex $chain $position]
  puts "scan: chain $number ended on a synchronizer first stage, [$moved getName] moved to its end"
  return [concat [lreplace $chain $position $position] [list $moved]]
}

proc scan_stitch {} {
  global scan_chains build_dir
  set block [ord::get_db_block]

  # scan flops by clock domain
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_is_flop $inst]} {
      set domain [scan_domain $inst]
      if {![dict exists $scan_chains $domain]} {
        error "scan: [$inst getName] is clocked from '$domain', neither clk nor ring_clk"
      }
      dict lappend flops $domain $inst
    }
  }

  # chains by location: equal strips from west to east, each in serpentine order
  set chains {}
  set first_stages 0
  dict for {domain numbers} $scan_chains {
    set members {}
    foreach inst [dict get $flops $domain] {
      lappend members [list [lindex [$inst getLocation] 0] $inst]
    }
    set members [lsort -index 0 -integer $members]
    set count [llength $members]
    set start 0
    set index 0
    foreach number $numbers {
      incr index
      set end [expr {$index * $count / [llength $numbers]}]
      set strip {}
      foreach item [lrange $members $start [expr {$end - 1}]] {
        lappend strip [lindex $item 1]
      }
      set start $end
      set chain [scan_serpentine $strip]

      set chain [scan_clear_end $chain $number]
      foreach inst $chain {
        incr first_stages [scan_first_stage $inst]
      }
      dict set chains $number $chain
    }
  }

  # scan_in to SI, QN to the next SI, the last QN into the buffer that held scan_out low
  dict for {number chain} $chains {
    set previous [scan_port_net scan_in\[$number\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "scan: [$inst getName] has no QN net"
      }
    }
    set driver [scan_driver [scan_port_net scan_out\[$number\]]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan: scan_out\[$number\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    set tie [scan_driver $tie_net]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
      error "scan: scan_out\[$number\] is not tied low"
    }
    $input disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
    $input connect $previous
  }

  # scan_en through a buffer tree that follows the chains, because case analysis keeps the repairs off it
  set loads {}
  dict for {number chain} $chains {
    foreach inst $chain {
      lappend loads [$inst findITerm SE]
    }
  }
  scan_fanout_tree [scan_port_net scan_en] $loads 0

  # lengths
  set channel [open $build_dir/reports/scan_chains.txt w]
  dict for {number chain} $chains {
    set line [format "chain %d %s %d flops" $number [scan_domain [lindex $chain 0]] [llength $chain]]
    puts "scan: $line"
    puts $channel $line
  }
  puts $channel "synchronizer first stages $first_stages"
  close $channel
  puts "scan: $first_stages synchronizer first stages, none at a chain end"
}

# the flop or port that feeds a scan input, through any buffers on the connection
proc scan_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $net]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan: net [$net getName] on a scan path has no driver"
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      return [list flop $inst]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list port $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains are ordered again once the clock tree stands. Consecutive flops on one leaf clock net
# see almost no skew, so their scan connections need no hold buffers, while a connection to a
# later leaf does. Each chain keeps its flops and length. The next leaf group is the nearest one,
# where a group clocked later than the present one counts as 2 um further for every picosecond
# beyond 3 ps, and each group is walked nearest first.
set scan_late_penalty [expr {2.0 * 1000 / 1e-12}]
set scan_late_tolerance 3e-12
proc scan_reorder {} {
  global scan_chains
  set block [ord::get_db_block]

  # present chains, from the source of every scan input
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    lassign [scan_source $net] kind source
    if {$kind eq "flop"} {
      dict set next [$source getName] $inst
    } else {
      lappend heads [scan_port_behind $net] [list $net $inst]
    }
  }

  set reordered 0
  set boundaries 0
  set late 0
  dict for {domain numbers} $scan_chains {
    foreach number $numbers {
      set head_net ""
      foreach {port entry} $heads {
        if {$port eq "scan_in\[$number\]"} {
          lassign $entry head_net inst
        }
      }
      if {$head_net eq ""} {
        error "scan: no flop is fed from scan_in\[$number\]"
      }
      set chain {}
      while 1 {
        lappend chain $inst
        if {![dict exists $next [$inst getName]]} {
          break
        }
        set inst [dict get $next [$inst getName]]
      }
      set tail [lindex $chain end]

      # The pin that takes the last QN towards scan_out: the load that starts the run of buffers
      # serving scan_out alone. Only that pin moves to the new last flop. A net on the way that
      # feeds other logic as well (the last flop's QN, or a buffer that the placement repair put
      # in for both) keeps its other loads: in run R6 the chain's end was moved at such a
      # buffer's input, which rewired seven buffers of the function.
      set out_net [scan_port_net scan_out\[$number\]]
      set out_term [$block findBTerm scan_out\[$number\]]
      while 1 {
        set net [$out_term getNet]
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
          error "scan: scan_out\[$number\] has no driver"
        }
        if {$loads > 1 || [scan_is_flop [$driver getInst]]} {
          break
        }
        set out_term [[$driver getInst] findITerm A]
        if {$out_term eq "NULL"} {
          error "scan: scan_out\[$number\] is driven by [[$driver getInst] getName], not a buffer"
        }
      }
      lassign [scan_source [$out_term getNet]] kind source
      if {$kind ne "flop" || $source ne $tail} {
        error "scan: scan_out\[$number\] is not fed by the last flop of its chain"
      }

      # leaf groups, by the cell that drives each clock pin
      set groups {}
      set arrivals {}
      foreach inst $chain {
        set driver [scan_driver [[$inst findITerm CLK] getNet]]
        set group [[$driver getInst] getName]
        dict lappend groups $group $inst
        if {![dict exists $arrivals $group]} {
          dict set arrivals $group [latest_arrival [get_pins "[$inst getName]/CLK"]]
        }
      }
      set position [[lindex $chain 0] getLocation]
      set time 1e30
      set order {}
      set remaining [dict keys $groups]
      while {[llength $remaining]} {
        set best ""
        set best_cost 1e30
        foreach group $remaining {
          set lateness [expr {max(0.0, [dict get $arrivals $group] - $time - $::scan_late_tolerance)}]
          set penalty [expr {$lateness * $::scan_late_penalty}]
          foreach inst [dict get $groups $group] {
            set cost [expr {[scan_distance $position [$inst getLocation]] + $penalty}]
            if {$cost < $best_cost} {
              set best $group
              set best_cost $cost
            }
          }
        }
        if {[dict get $arrivals $best] > $time + $::scan_late_tolerance} {
          incr late
        }
        set time [dict get $arrivals $best]
        set remaining [lsearch -all -inline -exact -not $remaining $best]
        set members [dict get $groups $best]
        while {[llength $members]} {
          set nearest 0
          set nearest_distance 1e18
          for {set index 0} {$index < [llength $members]} {incr index} {
            set distance [scan_distance $position [[lindex $members $index] getLocation]]
            if {$distance < $nearest_distance} {
              set nearest $index
              set nearest_distance $distance
            }
          }
          set inst [lindex $members $nearest]
          set members [lreplace $members $nearest $nearest]
          lappend order $inst
          set position [$inst getLocation]
        }
        incr boundaries
      }
      incr boundaries -1

      set order [scan_clear_end $order $number]

      # new connections, old scan buffers left without a load are removed
      set old_nets {}
      foreach inst $order {
        lappend old_nets [[$inst findITerm SI] getNet]
      }
      set previous $head_net
      foreach inst $order {
        set term [$inst findITerm SI]
        if {[$term getNet] ne $previous} {
          $term disconnect
          $term connect $previous
          incr reordered
        }
        set previous [[$inst findITerm QN] getNet]
      }
      if {[$out_term getNet] ne $previous} {
        $out_term disconnect
        $out_term connect $previous
      }
      lappend old_nets $out_net
      scan_remove_unloaded $old_nets
    }
  }
  puts "scan: chains ordered by leaf clock net, $reordered scan inputs moved, $boundaries leaf changes, $late to a later leaf"
}

# the input port on a net or behind the buffers that drive it
proc scan_port_behind {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc scan_remove_unloaded {nets} {
  set block [ord::get_db_block]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets $input
  }
}

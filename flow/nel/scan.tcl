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

      # a chain must not end on the first stage of a synchronizer, so the nearest other flop moves to the end
      set last [expr {[llength $chain] - 1}]
      for {set position $last} {$position >= 0 && [scan_first_stage [lindex $chain $position]]} {incr position -1} {}
      if {$position < 0} {
        error "scan: chain $number holds only synchronizer first stages"
      }
      if {$position != $last} {
        set moved [lindex $chain $position]
        set chain [concat [lreplace $chain $position $position] [list $moved]]
        puts "scan: chain $number ended on a synchronizer first stage, [$moved getName] moved to its end"
      }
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

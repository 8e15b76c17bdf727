source flow/nel/settings.tcl
source flow/nel/checks.tcl

set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build_dir/3_place.odb"}]
set failures 0

proc verdict {name problems detail} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    puts "pass $name: $detail"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# starting utilization, as the floorplan stage recorded it before placement added buffers
set property [odb::dbDoubleProperty_find $block starting_utilization]
set problems {}
if {$property eq "NULL"} {
  lappend problems "$placed_db holds no starting utilization"
  set utilization 0
} else {
  set utilization [expr {100 * [$property getValue]}]
  if {abs($utilization - 100 * $core_utilization) > 1.0} {
    lappend problems [format "%.2f%% against %.0f%%" $utilization [expr {100 * $core_utilization}]]
  }
}
verdict utilization $problems [format "%.2f%% at the floorplan (target %.0f%%, within a point)" $utilization [expr {100 * $core_utilization}]]

# die aspect
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect - $die_aspect) > 0.005 * $die_aspect} {
  lappend problems [format "die %.3f x %.3f um is %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]
}
verdict aspect $problems [format "die %.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]

# macros: designed orientation, flush edges and pins on the M4 tracks
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_grid 0]
set m4_pitch [expr {[lindex $m4_grid 1] - $m4_origin}]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  set slot [macro_slot $inst]
  if {$slot eq ""} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set wanted [designed_orientation $slot]
  if {[$inst getOrient] ne $wanted} {
    lappend problems "[$inst getName] is [$inst getOrient], designed $wanted"
  }
  set north [expr {[lindex $slot 0] eq "table" && [lindex $slot 1] == 1}]
  set north_gap [expr {[$core yMax] - [$box yMax]}]
  if {$north && ($north_gap < 0 || $north_gap >= $m4_pitch) || !$north && [$box yMin] != [$core yMin]} {
    lappend problems "[$inst getName] is not flush with the [expr {$north ? "north" : "south"}] core edge"
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$term getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is off the M4 tracks"
    }
  }
}
if {[llength $macros] != 10} {
  lappend problems "[llength $macros] macros, not 10"
}
verdict macros $problems "[llength $macros] macros in their designed orientation, flush with their edges, pins on the M4 tracks"

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && $left < [$area xMax] && [$area yMin] < $top && $bottom < [$area yMax]} {
      lappend problems "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend problems "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
verdict keep-outs $problems "rows and cells stay $macro_halo um from every macro"

# rows beside macros: none, or long enough to get taps
set problems {}
set shortest ""
foreach row [$block getRows] {
  set length [um [[$row getBBox] dx]]
  if {$shortest eq "" || $length < $shortest} {
    set shortest $length
  }
  if {$length < $min_row_gap} {
    lappend problems [format "row %s is %.2f um long" [$row getName] $length]
  }
}
verdict rows $problems [format "shortest row %.2f um (at least %g)" $shortest $min_row_gap]

# pins by edge
set problems {}
set counts {west 0 east 0 north 0}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set wanted ""
  foreach {edge patterns} [list west $west_ports east $east_ports north $north_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set box [$term getBBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$wanted eq ""} {
    lappend problems "$name has no edge in the settings"
  } elseif {$found ne $wanted} {
    lappend problems "$name is on the $found edge, not $wanted"
  } else {
    dict incr counts $found
  }
}
verdict pins $problems "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north]"

# routing layers: signals up to M7, M8 and M9 for the supply nets only
set tech [ord::get_db_tech]
set problems {}
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > $top_level} {
  lappend problems "max_signal_layer is $max_signal_layer, above M7"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level && [$term getSigType] ni {POWER GROUND}} {
        lappend problems "pin [$term getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || $supply} {
        continue
      }
      if {[[$shape getTechLayer] getName] in $power_only_layers} {
        lappend problems "signal net [$net getName] has special wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}
verdict layers $problems "signals on $min_signal_layer to $max_signal_layer, [join $power_only_layers " and "] for supplies only"

# scan chains, once the flow has stitched them
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  puts "skip chains: the netlist has no scan flops yet"
} else {
  source flow/nel/scan.tcl
  set balance_tolerance 4

  # scan flops and scan outputs fed by a net, through buffers and inverters
  proc chain_successors {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        }
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[scan_is_flop $inst] && $pin eq "SI"} {
          lappend flops $inst
        } elseif {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return [list $flops $ports]
  }

  set problems {}
  set lengths {}
  array set chain_of {}
  dict for {domain numbers} $scan_chains {
    foreach number $numbers {
      set bterm [$block findBTerm scan_in\[$number\]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      set chain {}
      set end ""
      while {$net ne "NULL"} {
        lassign [chain_successors $net] flops ports
        if {[llength $flops] + [llength $ports] != 1} {
          lappend problems "chain $number branches or stops after [llength $chain] flops (flops [llength $flops], ports [join $ports])"
          break
        }
        if {[llength $ports]} {
          set end [lindex $ports 0]
          break
        }
        set inst [lindex $flops 0]
        if {[info exists chain_of([$inst getName])]} {
          lappend problems "[$inst getName] is on chain $chain_of([$inst getName]) and again on chain $number"
          break
        }
        set chain_of([$inst getName]) $number
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
      }
      if {$end ne "" && $end ne "scan_out\[$number\]"} {
        lappend problems "chain $number from scan_in\[$number\] comes out at $end"
      }
      if {[llength $chain] == 0} {
        lappend problems "chain $number holds no flop"
        continue
      }
      set foreign {}
      foreach inst $chain {
        if {[scan_domain $inst] ne $domain} {
          lappend foreign [$inst getName]
        }
      }
      if {[llength $foreign]} {
        lappend problems "chain $number on $domain holds [llength $foreign] flops of another clock, first [lindex $foreign 0]"
      }
      if {[scan_first_stage [lindex $chain end]]} {
        lappend problems "chain $number ends on [[lindex $chain end] getName], the first stage of a synchronizer"
      }
      dict lappend lengths $domain [llength $chain]
    }
  }

  # synchronizer stages named in the rtl must be among those found by structure
  set named 0
  foreach net [$block getNets] {
    if {![string match *stage1* [$net getName]]} {
      continue
    }
    set driver [scan_driver $net]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [scan_is_flop [$driver getInst]]} {
      incr named
      if {![scan_first_stage [$driver getInst]]} {
        lappend problems "[[$driver getInst] getName] drives [$net getName] but is not taken as a synchronizer first stage"
      }
    }
  }
  if {$named == 0} {
    lappend problems "no net named *stage1* leads back to a scan flop"
  }

  set missing 0
  foreach inst $scan_flops {
    if {![info exists chain_of([$inst getName])]} {
      incr missing
    }
  }
  if {$missing} {
    lappend problems "$missing scan flops are on no chain"
  }
  set detail {}
  dict for {domain counts} $lengths {
    set sorted [lsort -integer $counts]
    if {[lindex $sorted end] - [lindex $sorted 0] > $balance_tolerance} {
      lappend problems "chains on $domain range from [lindex $sorted 0] to [lindex $sorted end] flops"
    }
    lappend detail "$domain [join $counts " "]"
  }
  verdict chains $problems "[llength $scan_flops] scan flops, lengths [join $detail ", "], $named named synchronizer stages found by structure"
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

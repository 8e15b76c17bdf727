source flow/nel/settings.tcl
source scripts/one_corner.tcl
source flow/nel/clock_gates.tcl

set database [expr {[info exists ::env(NEL_DB)] ? $::env(NEL_DB) : "$build_dir/6_final.odb"}]
# one corner a session, as sign-off times it; skew and insertion are targets at the slow corner
# and are reported at the others, clock slew is judged at every corner
set corner [expr {[info exists ::env(NEL_CORNER)] ? $::env(NEL_CORNER) : "slow"}]
if {$corner ni {slow typical fast}} {
  error "clock_report: corner $corner is not slow, typical or fast"
}
set report_file [expr {[info exists ::env(NEL_CLOCK_REPORT)] ? $::env(NEL_CLOCK_REPORT) : "$build_dir/reports/clock_report_$corner.txt"}]

# targets, which a NEL_LIMIT_ variable may tighten for a test but never relax
proc limit {name value direction} {
  set variable NEL_LIMIT_[string toupper $name]
  if {![info exists ::env($variable)]} {
    return $value
  }
  set wanted $::env($variable)
  if {($direction eq "max" && $wanted > $value) || ($direction eq "min" && $wanted < $value)} {
    error "clock_report: $variable = $wanted is looser than the target $value"
  }
  return $wanted
}
set skew_limit [limit skew_ps 80 max]
set insertion_limit [limit insertion_ps 350 max]
set trunk_limit [limit trunk_pct 90 min]
set slew_limit [limit clock_slew_ps 75 max]

read_one_corner $corner
read_db $database
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# extraction, shared by the three corner runs
# ASAP7 has one rule set for every corner, so a SPEF is read again while the stamp beside it
# names this database unchanged
if {$routed} {
  set spef $build_dir/reports/clock_report.spef
  set stamp "[file normalize $database] [file size $database] [file mtime $database]"
  set stamp_file $spef.database
  set reuse 0
  if {[file exists $spef] && [file exists $stamp_file]} {
    set channel [open $stamp_file]
    set reuse [expr {[string trim [read $channel]] eq $stamp}]
    close $channel
  }
  if {!$reuse} {
    file delete $stamp_file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set channel [open $stamp_file w]
    puts $channel $stamp
    close $channel
  }
  read_spef $spef
}

set lines {}
set failures {}
proc record {line} {
  puts $line
  lappend ::lines $line
}
proc check {what value limit direction} {
  set passed [expr {$direction eq "max" ? $value <= $limit : $value >= $limit}]
  record [format "%-44s %9.1f  limit %s %g  %s" $what $value $direction $limit [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    lappend ::failures $what
  }
}

# one figure a line: mode, corner, quantity, value, unit and the pin it was found at
proc figure {name value unit {where ""}} {
  set line [format "  figure %s %s %s [expr {$unit eq "ps" ? "%.1f" : "%d"}] %s" $::mode $::corner $name $value $unit]
  if {$where ne ""} {
    append line " at $where"
  }
  record $line
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# every pin of a clock network, from the port through buffers and gates to the clock pins,
# each with the pin that drives its net
proc clock_tree {port} {
  set pins {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] $port]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net driver
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      lappend pins [list $term $driver]
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins [list $output {}]
          lappend nets [list [$output getNet] [pin_name $output]]
        }
      }
    }
  }
  return $pins
}

# both trees, walked once: every pin for the slew, and the tree and leaf of each clock pin
set tree_pins {}
set tree_of {}
set leaf_of {}
set macro_pins {}
foreach port {clk ring_clk} {
  foreach item [clock_tree $port] {
    lassign $item term driver
    set pin [get_pins [pin_name $term]]
    lappend tree_pins $pin [get_full_name $pin]
    if {$driver ne ""} {
      set name [get_full_name $pin]
      dict set tree_of $name $port
      dict set leaf_of $name $driver
      if {[[[$term getInst] getMaster] isBlock]} {
        dict set macro_pins $name 1
      }
    }
  }
}

# clock pins of every register and macro, by query over the whole netlist
# all_registers leaves out a macro clock pin that has no timing check, such as a read clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach port [get_lib_pins -quiet */[$master getName]/*] {
    if {[get_property $port is_clock] && [$inst findITerm [get_property $port name]] ne "NULL"} {
      set pin [get_pins [$inst getName]/[get_property $port name]]
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  error "clock_report: no register clock pin found"
}

proc leaf_pin {name} {
  if {[string first / $name] < 0} {
    return [sta::get_port_pin [get_ports $name]]
  }
  return [get_pins $name]
}

# latest arrival of a rising edge of a propagated clock at a pin in ps, empty where none arrives
# a register clock pin that no clock reaches still holds an unclocked path at 0, which
# get_property reports as an arrival, so only the clock paths are read
proc arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "* (clock prop) *" [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

set freed_gates {}
foreach mode {func shift capture} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  read_sdc flow/nel/nel.sdc
  record "mode $mode, $corner corner, [expr {$routed ? "extracted" : "estimated"} ] parasitics"
  if {!$routed} {
    set_wire_rc -clock -layer [lindex $::grade_trunk_layers 0]
    estimate_parasitics -placement
  }

  # a gate freed in shift stays freed in capture, so the count is of every gate freed so far
  foreach gate [free_held_clock_gates] {
    dict set freed_gates $gate $mode
  }
  figure freed_gates [dict size $freed_gates] gates

  # arrivals everywhere, as the path reads below start no search of their own
  sta::find_timing

  # arrivals of the rising edge at every register and macro clock pin
  set core_registers {}
  set core_all {}
  set ring_all {}
  set untimed {}
  set off_tree {}
  set worst_sink 0
  set worst_sink_pin ""
  dict for {name pin} $sinks {
    set time [arrival $pin]
    set timed [expr {$time ne ""}]
    if {!$timed} {
      lappend untimed $name
    }
    if {![dict exists $tree_of $name]} {
      lappend off_tree $name
      continue
    }
    if {!$timed} {
      continue
    }
    if {[dict get $tree_of $name] eq "ring_clk"} {
      dict set ring_all $name $time
    } else {
      dict set core_all $name $time
      if {![dict exists $macro_pins $name]} {
        dict set core_registers $name $time
      }
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst_sink} {
        set worst_sink $slew
        set worst_sink_pin $name
      }
    }
  }
  figure clock_pins [dict size $sinks] pins
  foreach {what names} [list "off the clock trees" $off_tree "without arrival" $untimed] {
    foreach name [lrange $names 0 9] {
      record "    clock pin $what: $name"
    }
    check "$mode clock pins $what" [llength $names] 0 max
  }

  foreach {what times} [list register $core_registers core $core_all ring $ring_all] {
    if {[dict size $times] == 0} {
      record "  no $what clock pin has an arrival"
      lappend failures "$mode $what arrivals"
      continue
    }
    set early_pin ""
    set late_pin ""
    dict for {name time} $times {
      if {$early_pin eq "" || $time < $early} {
        set early $time
        set early_pin $name
      }
      if {$late_pin eq "" || $time > $late} {
        set late $time
        set late_pin $name
      }
    }
    figure ${what}_pins [dict size $times] pins
    figure ${what}_earliest $early ps $early_pin
    figure ${what}_latest $late ps $late_pin
    set leaf [leaf_pin [dict get $leaf_of $late_pin]]
    figure ${what}_latest_leaf [arrival $leaf] ps [get_full_name $leaf]
    figure ${what}_skew [expr {$late - $early}] ps
    if {$corner ne "slow"} {
      continue
    }
    if {$what eq "register"} {
      check "$mode skew over the registers (ps)" [expr {$late - $early}] $skew_limit max
      check "$mode insertion delay (ps)" $late $insertion_limit max
    } elseif {$what eq "core"} {
      check "$mode skew with the macro clock pins (ps)" [expr {$late - $early}] $skew_limit max
    }
  }

  # slew at the clock pins of both trees
  # signoff itself holds it to 60 ps at the typical corner, so only the margin is given here
  figure clock_pin_slew $worst_sink ps $worst_sink_pin
  if {$corner eq "typical"} {
    figure clock_pin_slew_margin [expr {60 - $worst_sink}] ps
  }

  # slew at every pin of both clock trees
  set worst 0
  set worst_pin ""
  set over {}
  foreach {pin name} $tree_pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $slew_limit && (![dict exists $over $name] || [dict get $over $name] < $slew)} {
        dict set over $name $slew
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  figure tree_pins [expr {[llength $tree_pins] / 2}] pins
  figure tree_slew $worst ps $worst_pin
  figure pins_over_slew_limit [dict size $over] pins
  foreach {name slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 19] {
    record [format "    %.1f ps at %s" $slew $name]
  }
  check "$mode $corner clock slew (ps)" $worst $slew_limit max
}

# trunk wire by layer, from the root buffer to the leaf buffers
set trunk_nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] && ![string match clk_trunk_leaf_* [$inst getName]]} {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
set trunk_layers $grade_trunk_layers
set total 0
set on_trunk_layers 0
set by_layer {}
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous]} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double([$block getDefUnits])}]
        dict set by_layer $layer [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] + $length : $length}]
        set total [expr {$total + $length}]
        if {$layer in $trunk_layers} {
          set on_trunk_layers [expr {$on_trunk_layers + $length}]
        }
      }
      set previous $point
    }
  }
}
if {$total == 0} {
  record "trunk: [llength $trunk_nets] nets, no routed wire"
  lappend failures "trunk wire"
} else {
  record [format "trunk: %d nets, %.1f um of wire (%s)" [llength $trunk_nets] $total \
    [join [lmap {layer length} $by_layer {format "%s %.1f" $layer $length}] ", "]]
  check "trunk wire on M6 and M7 (%)" [expr {100.0 * $on_trunk_layers / $total}] $trunk_limit min
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
if {[llength $failures]} {
  puts "clock_report: FAILED: [join $failures {, }]"
  exit 1
}
puts "clock_report: every target met"

source flow/nel/settings.tcl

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

suppress_message STA 1212
foreach tag [list {*}$vt_tags $driver_vt_tag] {
  foreach lib [kit_libs $corner $tag] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [kit_lef $tag]
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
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
if {$routed} {
  set spef $build_dir/reports/clock_report.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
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

# latest arrival of the active edge at a pin
proc arrival {pin} {
  set latest -1e30
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set latest [expr {max($latest, [$path arrival])}]
    }
    $paths finish
  }
  return $latest
}

# every pin of a clock network, from the port through buffers and gates to the clock pins
proc clock_tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      lappend pins $term
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  read_sdc flow/nel/nel.sdc
  record "mode $mode, $corner corner, [expr {$routed ? "extracted" : "estimated"} ] parasitics"
  if {!$routed} {
    set_wire_rc -clock -layer [lindex $::grade_trunk_layers 0]
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max

  # arrivals at the registers and at the macro clock pins
  set registers {}
  set with_macros {}
  set untimed 0
  foreach term [clock_tree_pins clk] {
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal] || ![$master isSequential] && ![$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set time [arrival [get_pins [pin_name $term]]]
    if {$time < -1e20} {
      incr untimed
      continue
    }
    dict set with_macros [pin_name $term] $time
    if {![$master isBlock]} {
      dict set registers [pin_name $term] $time
    }
  }
  # OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift
  # mode the gated registers have no arrival
  if {$untimed} {
    record "  $untimed clock pins have no arrival in $mode mode"
    if {$mode eq "func"} {
      lappend failures "$mode untimed clock pins"
    }
  }
  if {[dict size $registers] == 0} {
    error "clock_report: no register found on clk"
  }
  foreach {what times} [list registers $registers "registers and macros" $with_macros] {
    set values [lsort -real [dict values $times]]
    set early [lindex $values 0]
    set late [lindex $values end]
    set early_pin [lindex [dict keys $times] [lsearch -exact -real [dict values $times] $early]]
    set late_pin [lindex [dict keys $times] [lsearch -exact -real [dict values $times] $late]]
    record [format "  %s: %d clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" $what \
      [dict size $times] [expr {$early * 1e12}] $early_pin [expr {$late * 1e12}] $late_pin]
    if {$what eq "registers" && $corner eq "slow"} {
      check "$mode skew over the registers (ps)" [expr {($late - $early) * 1e12}] $skew_limit max
      check "$mode insertion delay (ps)" [expr {$late * 1e12}] $insertion_limit max
    } elseif {$what eq "registers"} {
      record [format "  skew over the registers %.1f ps, insertion delay %.1f ps" \
        [expr {($late - $early) * 1e12}] [expr {$late * 1e12}]]
    } elseif {$corner eq "slow"} {
      check "$mode skew with the macro clock pins (ps)" [expr {($late - $early) * 1e12}] $skew_limit max
    } else {
      record [format "  skew with the macro clock pins %.1f ps" [expr {($late - $early) * 1e12}]]
    }
  }

  # slew at every pin of both clock trees
  set worst 0
  set worst_pin ""
  set count 0
  set over {}
  foreach port {clk ring_clk} {
    foreach term [clock_tree_pins $port] {
      set pin [get_pins [pin_name $term]]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [expr {[get_property $pin $property] * 1e-12}]
        incr count
        if {$slew * 1e12 > $slew_limit && (![dict exists $over [pin_name $term]] || [dict get $over [pin_name $term]] < $slew)} {
          dict set over [pin_name $term] $slew
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [pin_name $term]
        }
      }
    }
  }
  record "  worst clock slew at $worst_pin of $count pin edges, [dict size $over] pins over the limit"
  foreach {name slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 9] {
    record [format "    %.1f ps at %s" [expr {$slew * 1e12}] $name]
  }
  check "$mode $corner clock slew (ps)" [expr {$worst * 1e12}] $slew_limit max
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

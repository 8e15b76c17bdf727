source flow/nel/settings.tcl
source flow/nel/clock_gates.tcl

# One corner and one mode a session, because with several corners loaded the fast view takes
# the slow corner's clock-to-output and hides hold at the top.
set corner $::env(NEL_VIEW_CORNER)
set mode $::env(NEL_VIEW_MODE)
set model nel_${mode}_$corner
set views_dir $build_dir/views
file mkdir $views_dir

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
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit's extraction rules hold one process corner with no temperature term, so the SPEF
# of the final stage serves every corner.
read_spef $build_dir/6_final.spef

# The constraints without set_driving_cell, since the model would count the port driver into
# every arc and the top would read hold from the block too optimistically.
set channel [open flow/nel/nel.sdc r]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
if {![regexp -line {^set_load (\S+) \[all_outputs\]} $constraints -> load_ff]} {
  error "views: no set_load on all outputs in nel.sdc"
}
set view_sdc $views_dir/nel_${corner}_${mode}_input.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

# plain constraints for integration, with the typical grade only
if {$corner eq "typical"} {
  write_sdc -no_timestamp $views_dir/nel_$mode.sdc
}

# the gates that the test modes hold open pass the clock, so that their registers are timed
free_held_clock_gates

# Port figures with every derate of the constraints in force, in ps. write_timing_model sets
# the derates aside, so its numbers carry neither the on-chip variation nor the grade.
proc input_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max] {
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set path [$end path]
        set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup
          set margin [expr {$delay - $latency + [$end margin]}]
        } else {
          set check hold
          set margin [expr {$latency - $delay + [$end margin]}]
        }
        set key [list $name [sta::get_name [$end target_clk]] $check $edge]
        set margin [sta::time_sta_ui $margin]
        if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

# one search an edge, since each endpoint is an output port
proc output_arrivals {delay_type} {
  set arrivals {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to [all_outputs] -path_delay $delay_type \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set path [$end path]
      dict set arrivals [list [get_full_name [$path pin]] $edge] [sta::time_sta_ui [$path arrival]]
    }
  }
  return $arrivals
}

proc interpolate {axis values x} {
  for {set i 1} {$i < [llength $axis] - 1 && $x > [lindex $axis $i]} {incr i} {}
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The fast view carries the early clock-to-output, since the top reads hold from it, and the
# slow and typical views the late one.
set raw_lib $views_dir/${model}_raw.lib
write_timing_model -library_name $model -cell_name $design $raw_lib
set margins [input_margins]
set output_type [expr {$corner eq "fast" ? "min" : "max"}]
set graded [output_arrivals $output_type]

# clock latency arcs, early and late
sta::redirect_string_begin
report_clock_latency -include_internal_latency
set report [sta::redirect_string_end]
set latencies {}
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
  } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
  } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
    dict set latencies [list $clock min $edge] $early
    dict set latencies [list $clock max $edge] $late
  }
}

# Graded figures into the model. Each clock-to-output table is moved to pass through the
# block's own arrival at the constraints' load: with the SPEF read, write_timing_model keeps
# that load in its arrivals and adds the top's load again (up to 11 ps at 4 fF on run R4).
set channel [open $raw_lib r]
set lines [split [read $channel] \n]
close $channel
set patched {}
set checks 0
set tables 0
set table ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {(rise|fall)_constraint\(} $line -> edge]} {
    set table constraint
  } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
    set table delay
  } elseif {[regexp {(rise|fall)_transition\(} $line -> edge]} {
    set table transition
  } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    if {[regexp {^(setup|hold)_rising$} $type -> check]} {
      set key [list $pin $related $check $edge]
      if {![dict exists $margins $key]} {
        error "views: no graded $check figure for $pin $edge against $related"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $margins $key]]
      incr checks
    } elseif {$type eq "rising_edge" && $table eq "delay"} {
      set key [list $pin $edge]
      if {![dict exists $graded $key]} {
        error "views: no graded clock-to-output for $pin $edge"
      }
      set shift [expr {[dict get $graded $key] - [interpolate [split $index ,] [split $values ,] $load_ff]}]
      set shifted {}
      foreach value [split $values ,] {
        lappend shifted [format %.5f [expr {$value + $shift}]]
      }
      set line "${indent}values(\"[join $shifted ,]\");"
      incr tables
    } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> bound] && $table eq "delay"} {
      set key [list $pin $bound $edge]
      if {![dict exists $latencies $key]} {
        error "views: no graded $bound clock latency for $pin $edge"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $latencies $key]]
      incr tables
    } elseif {$type ne "rising_edge"} {
      error "views: timing type $type of $pin is not handled"
    }
  }
  lappend patched $line
}
set channel [open $views_dir/$model.lib w]
puts -nonewline $channel [join $patched \n]
close $channel
file delete $raw_lib
puts "views: $model with $checks graded checks and $tables graded delay tables"

# views of every mode and corner, written with the functional slow session
if {$mode ne "func" || $corner ne "slow"} {
  exit
}
set block [ord::get_db_block]

# The M8 straps join the M9 pins, so the chip's grid on M8 and M9 meets its own supply there
# and never an obstruction. Only M1 to M7 stay obstructed.
foreach net_name [list $supply_net $ground_net] {
  set bterm [$block findBTerm $net_name]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}
set raw_lef $views_dir/nel_raw.lef
write_abstract_lef $raw_lef
set channel [open $raw_lef r]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obs 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set channel [open $views_dir/nel.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $raw_lef

# netlist without filler, decap and taps, which have no Liberty view
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/nel.v

# GDS and SPEF as hard links, so integration copies plain files
foreach {view source} [list nel.gds 6_final.gds nel_slow.spef 6_final.spef \
    nel_typical.spef 6_final.spef nel_fast.spef 6_final.spef] {
  file delete $views_dir/$view
  file link -hard $views_dir/$view $build_dir/$source
}

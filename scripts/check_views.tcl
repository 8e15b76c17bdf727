source flow/nel/settings.tcl
source scripts/one_corner.tcl
source flow/nel/clock_gates.tcl

set corner $::env(NEL_VIEW_CORNER)
set mode $::env(NEL_VIEW_MODE)
set model nel_${mode}_$corner
set views_dir $build_dir/views
if {[info exists ::env(NEL_VIEWS_DIR)]} {
  set views_dir $::env(NEL_VIEWS_DIR)
}
set tolerance_ps 1.0
set failures 0

proc fail {message} {
  puts "FAIL $::model: $message"
  incr ::failures
}

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

read_one_corner $corner
read_db $build_dir/6_final.odb
read_spef $views_dir/nel_$corner.spef

set constraints [read_text flow/nel/nel.sdc]
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
if {![regexp -line {^set_load (\S+) \[all_outputs\]} $constraints -> load_ff]} {
  error "check_views: no set_load on all outputs in nel.sdc"
}
set sdc_copy [file join [pwd] $build_dir/check_views_${mode}_$corner.sdc]
set channel [open $sdc_copy w]
puts $channel $constraints
close $channel
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc_copy
file delete $sdc_copy
free_held_clock_gates

# model groups and attributes
# Every line must parse, and a group or attribute inside a timing arc that the comparison
# does not read fails, so that no part of an arc passes unread.
set arc_tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
set stack {}
set library ""
set cells {}
set units {}
set arcs {}
set pin ""
set line_number 0
foreach line [split [read_text $views_dir/$model.lib] \n] {
  incr line_number
  set line [string trim $line]
  set parent [lindex $stack end]
  if {$line eq ""} {
    continue
  }
  if {$line eq "\}"} {
    if {![llength $stack]} {
      fail "line $line_number: closing brace without a group"
      continue
    }
    if {$parent eq "timing"} {
      dict set arc end $line_number
      lappend arcs $arc
    }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $line -> group name]} {
    if {$parent eq "timing" && $group ni $arc_tables} {
      fail "line $line_number: group $group in a timing arc is not compared"
    } elseif {$parent in $arc_tables} {
      fail "line $line_number: group $group in table $parent is not compared"
    }
    switch -- $group {
      library {
        set library $name
      }
      cell {
        lappend cells $name
      }
      pin {
        set pin $name
      }
      timing {
        set arc [dict create pin $pin start $line_number tables {}]
      }
    }
    if {$parent eq "timing"} {
      set table $group
      dict set arc tables $table [dict create template $name]
    }
    lappend stack $group
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value]} {
    if {$parent eq "timing"} {
      if {$name ni {related_pin timing_type timing_sense}} {
        fail "line $line_number: attribute $name of a timing arc is not compared"
      }
      dict set arc $name $value
    } elseif {$parent in $arc_tables} {
      fail "line $line_number: attribute $name in table $parent is not compared"
    } elseif {$parent eq "library" && $name eq "time_unit"} {
      dict set units time $value
    }
  } elseif {[regexp {^(\w+)\s*\((.*)\);$} $line -> name value]} {
    if {$parent in $arc_tables} {
      if {$name ni {index_1 values}} {
        fail "line $line_number: $name in table $parent is not compared"
        continue
      }
      set numbers {}
      foreach number [split [string trim $value {"}] ,] {
        set number [string trim $number]
        if {![string is double -strict $number]} {
          fail "line $line_number: '$number' in $name is not a number"
        }
        lappend numbers $number
      }
      dict set arc tables $table $name $numbers
    } elseif {$parent eq "timing"} {
      fail "line $line_number: $name of a timing arc is not compared"
    } elseif {$parent eq "library" && $name eq "capacitive_load_unit"} {
      dict set units load [string map {" " ""} $value]
    }
  } else {
    fail "line $line_number: not parsed: $line"
  }
}
if {[llength $stack]} {
  fail "groups [join $stack {, }] are not closed at the end of the file"
}
if {$library ne $model || $cells ne $design} {
  fail "library '$library' with cells '$cells', expected library $model with the one cell $design"
}
if {[lsort -stride 2 $units] ne {load 1,fF time 1ps}} {
  fail "units '$units', expected time 1ps and capacitive load 1,fF"
}

proc add_arc {kind key value where} {
  upvar #0 model_$kind arcs
  if {[dict exists $arcs $key]} {
    fail "$where: a second $kind arc $key"
  }
  dict set arcs $key $value
}

# model arcs by kind
set model_check {}
set model_output {}
set model_latency {}
set transitions 0
foreach arc $arcs {
  set where "[dict get $arc pin] at lines [dict get $arc start] to [dict get $arc end]"
  set type [expr {[dict exists $arc timing_type] ? [dict get $arc timing_type] : ""}]
  set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
  switch -- $type {
    setup_rising - hold_rising {
      set kind check
      set check [lindex [split $type _] 0]
      set names {rise_constraint fall_constraint}
    }
    rising_edge {
      set kind output
      set names {cell_rise cell_fall rise_transition fall_transition}
    }
    min_clock_tree_path - max_clock_tree_path {
      set kind latency
      set bound [lindex [split $type _] 0]
      set names {cell_rise cell_fall}
    }
    default {
      fail "$where: timing type '$type' is not compared"
      continue
    }
  }
  if {($kind eq "latency") != ($related eq "")} {
    fail "$where: $type arc with related pin '$related'"
    continue
  }
  if {![dict size [dict get $arc tables]]} {
    fail "$where: $type arc without a table"
  }
  dict for {table contents} [dict get $arc tables] {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set scalar [expr {[dict get $contents template] eq "scalar"}]
    set values [expr {[dict exists $contents values] ? [dict get $contents values] : {}}]
    set index [expr {[dict exists $contents index_1] ? [dict get $contents index_1] : {}}]
    if {$table ni $names} {
      fail "$where: table $table in a $type arc is not compared"
    } elseif {$kind eq "output" && ($scalar || [llength $index] < 2 || [llength $values] != [llength $index])} {
      fail "$where: $table is not a load table with as many values as loads"
    } elseif {$kind ne "output" && (!$scalar || [llength $index] || [llength $values] != 1)} {
      fail "$where: $table is not a scalar with one value"
    } elseif {$kind eq "check"} {
      add_arc check [list [dict get $arc pin] $related $check $edge] [lindex $values 0] $where
    } elseif {$kind eq "latency"} {
      add_arc latency [list [dict get $arc pin] $bound $edge] [lindex $values 0] $where
    } elseif {[string match *transition $table]} {
      incr transitions
    } else {
      add_arc output [list [dict get $arc pin] $related $edge] [list $index $values] $where
    }
  }
}

proc interpolate {axis values x} {
  for {set i 1} {$i < [llength $axis] - 1 && $x > [lindex $axis $i]} {incr i} {}
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# clocks by their source ports
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "check_views: clock [get_name $clock] has [llength $sources] sources"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}

# block port checks
# Each input arrives at the edge of its clock at the port. The setup (hold) figure of a path
# is then its data delay less (plus) the capture clock's delay plus the register's own margin,
# with every derate of the constraints in force.
set input_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni [dict values $clock_ports]} {
    lappend input_ports $name
  }
}

# input delay clocks from the constraints as read
set written [file join [pwd] $build_dir/check_views_${mode}_${corner}_written.sdc]
write_sdc -no_timestamp $written
set delay_clocks {}
foreach line [split [read_text $written] \n] {
  if {![string match "set_input_delay *" $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{?([^\]\}\s]+)\}?\].*\[get_ports (?:\{([^\}]+)\}|([^\]\s]+))\]$} $line -> clock braced bare]} {
    error "check_views: input delay not parsed: $line"
  }
  set names [expr {$braced ne "" ? $braced : $bare}]
  foreach name $names {
    if {[dict exists $delay_clocks $name] && [dict get $delay_clocks $name] ne $clock} {
      error "check_views: $name has input delays against two clocks"
    }
    dict set delay_clocks $name $clock
  }
}
file delete $written
dict for {name clock} $delay_clocks {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
}

# A search over several ports at once would report each register's worst path only, and an
# input register can be reached from thousands of input paths, so each port is searched alone.
set block_check {}
foreach name $input_ports {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from [get_ports $name] -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set path [$end path]
      set start [$path start_path]
      set endpoint [get_full_name [$path pin]]
      if {[$end is_output_delay]} {
        fail "$name $edge: path to the output $endpoint, for which the model has no arc type"
        continue
      }
      if {[$end target_clk] eq "NULL"} {
        fail "$name $edge: path to $endpoint without a capture clock"
        continue
      }
      if {[$start arrival] != 0} {
        error "check_views: the input delay of $name was not replaced"
      }
      set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      set delay [sta::time_sta_ui [$path arrival]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      set figure [expr {$check eq "setup" ? $delay - $latency + $margin : $latency - $delay + $margin}]
      set key [list $name [dict get $clock_ports [sta::get_name [$end target_clk]]] $check $edge]
      if {![dict exists $block_check $key] || $figure > [dict get $block_check $key]} {
        dict set block_check $key $figure
      }
    }
  }
}

# Clock-to-output is late at the slow and typical corners and early at the fast one, which
# the fast model carries for hold at the top.
set output_type [expr {$corner eq "fast" ? "min" : "max"}]
set output_ports [lmap port [all_outputs] {get_full_name $port}]
set block_output {}
dict for {clock port} $clock_ports {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [all_outputs] \
        -path_delay $output_type -group_path_count 100000 -endpoint_path_count 1] {
      set path [$end path]
      dict set block_output [list [get_full_name [$path pin]] $port $edge] [sta::time_sta_ui [$path arrival]]
    }
  }
}

# Clock latency from the clock pin of every register, so it does not rest on
# report_clock_latency as the model's figures do. A register that no clock reaches would
# leave its arcs out of both model and block, so every register clock pin needs an arrival.
sta::find_timing
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a clock arrival, [lindex $unclocked 0] first"
}
set block_latency {}
dict for {clock port} $clock_ports {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    continue
  }
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set early {}
    set late {}
    foreach pin $pins {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      if {![string is double -strict $min] || ![string is double -strict $max]} {
        fail "$clock $edge: no clock arrival at [get_full_name $pin]"
        continue
      }
      lappend early $min
      lappend late $max
    }
    dict set block_latency [list $port min $edge] [expr {[tcl::mathfunc::min {*}$early] - $edge_time}]
    dict set block_latency [list $port max $edge] [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]
  }
}

# model against block, both ways
set model_figures {}
dict for {key value} $model_check {
  dict set model_figures check $key $value
}
dict for {key table} $model_output {
  dict set model_figures output $key [interpolate {*}$table $load_ff]
}
dict for {key value} $model_latency {
  dict set model_figures latency $key $value
}
set summary {}
set worst {}
foreach {kind label} {check "check" output "clock-to-output" latency "clock latency"} {
  set model_arcs [expr {[dict exists $model_figures $kind] ? [dict get $model_figures $kind] : {}}]
  set block_arcs [set block_$kind]
  dict for {key value} $model_arcs {
    if {![dict exists $block_arcs $key]} {
      fail "$label [join $key]: the model has $value ps, the block has no such timed path"
    }
  }
  dict for {key own} $block_arcs {
    if {![dict exists $model_arcs $key]} {
      fail "$label [join $key]: the block has a timed path, the model has no arc"
      continue
    }
    set value [dict get $model_arcs $key]
    set difference [expr {abs($value - $own)}]
    set group [expr {$kind eq "check" ? [lindex $key 2] : $label}]
    dict incr summary $group
    if {![dict exists $worst $group] || $difference > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $difference [join $key]]
    }
    if {$difference > $tolerance_ps} {
      fail [format "%s %s: model %.2f ps, block %.2f ps" $label [join $key] $value $own]
    }
  }
}
foreach group {setup hold clock-to-output "clock latency"} {
  if {![dict exists $summary $group]} {
    fail "no $group arc compared"
    continue
  }
  lassign [dict get $worst $group] difference key
  puts [format "check_views: %s, %d %s arcs compared, worst difference %.3f ps at %s" \
    $model [dict get $summary $group] $group $difference $key]
}
puts "check_views: $model, $transitions output transition tables parsed and not compared"

# ports without a timed path, by bus
set timed {}
foreach key [concat [dict keys $block_check] [dict keys $block_output]] {
  dict set timed [lindex $key 0] {}
}
set untimed {}
foreach name [concat $input_ports $output_ports] {
  if {![dict exists $timed $name]} {
    dict incr untimed [regsub {\[\d+\]$} $name {[*]}]
  }
}
puts "check_views: $model, ports without a timed path: [expr {[dict size $untimed] ? $untimed : "none"}]"

# abstract against the layout, read once
if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / 1000.0}]
  set die_y [expr {[$die yMax] / 1000.0}]

  set lef_pins {}
  set obstructions {}
  set section ""
  foreach line [split [read_text $views_dir/nel.lef] \n] {
    if {[regexp {^\s*SIZE (\S+) BY (\S+)} $line -> size_x size_y]} {
      if {$size_x != $die_x || $size_y != $die_y} {
        fail "LEF size $size_x by $size_y, die $die_x by $die_y"
      }
    } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set section pin
      dict set lef_pins $pin {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      if {$section eq "obs"} {
        lappend obstructions $layer
      }
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend lef_pins $pin [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
    }
  }
  if {[lsort -unique $obstructions] ne {M1 M2 M3 M4 M5 M6 M7}} {
    fail "LEF obstructions on [lsort -unique $obstructions], not exactly M1 to M7"
  }

  set sides {}
  foreach {side patterns} [list W $west_ports E $east_ports N $north_ports] {
    foreach pattern $patterns {
      lappend sides $pattern $side
    }
  }
  set edge_counts {W 0 E 0 N 0 S 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
    if {![dict exists $lef_pins $name]} {
      fail "$name: no LEF pin"
      continue
    }
    set lef_shapes [dict get $lef_pins $name]
    dict unset lef_pins $name
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach shape $lef_shapes {
        if {[lindex $shape 0] ni {M8 M9}} {
          fail "$name: LEF shape [lindex $shape 0] is not on M8 or M9"
        }
      }
      foreach shape $shapes {
        if {$shape ni $lef_shapes} {
          fail "$name: the layout's shape $shape is not in the LEF"
        }
      }
      continue
    }
    if {[lsort $shapes] ne [lsort $lef_shapes]} {
      fail "$name: LEF {$lef_shapes}, layout {$shapes}"
      continue
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set edge [expr {$x0 == 0 ? "W" : $x1 == $die_x ? "E" : $y1 == $die_y ? "N" : $y0 == 0 ? "S" : ""}]
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name] && $expected eq ""} {
        set expected $side
      }
    }
    if {$edge eq "" || $edge ne $expected} {
      fail "$name: pin on edge '$edge' at $x0 $y0, the floorplan puts it on '$expected'"
      continue
    }
    dict incr edge_counts $edge
  }
  if {[dict size $lef_pins]} {
    fail "LEF pins not in the layout: [dict keys $lef_pins]"
  }
  puts "check_views: LEF pins by edge $edge_counts, obstructions on [lsort -unique $obstructions]"
}

if {$failures} {
  puts "check_views: $model, $failures failures"
  exit 1
}
puts "check_views: $model passed"

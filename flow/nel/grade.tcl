source flow/nel/settings.tcl

set out_dir [lindex $argv 0]
file mkdir $out_dir

# on-chip variation of the constraints, and the grade on top of it
set ocv 0.05
set typical_view 0.10
set setup_grade 0.04
set hold_grade 0.03
set max_transition_data_ps 150
set max_transition_clock_ps 75
set trunk_layers {M6 M7}

proc liberty_value {file key} {
  if {[string match *.gz $file]} {
    set channel [open $file rb]
    zlib push gunzip $channel
  } else {
    set channel [open $file r]
  }
  set text [read $channel 20000]
  close $channel
  if {![regexp "\\m$key\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} {
    error "grade: no $key in $file"
  }
  return [string trim $value]
}

# the kit's corners, read from the flops' libraries of the first flavour
set corners {}
foreach {role stem} $corner_stems {
  set files [kit_libs $role [lindex $vt_tags 0]]
  foreach file $files {
    if {![file exists $file]} {
      error "grade: the kit has no $file"
    }
  }
  set lib [lindex $files 3]
  set unit [liberty_value $lib time_unit]
  if {![regexp {^(\d+)(ps|ns)$} $unit -> count scale]} {
    error "grade: time unit $unit of $lib"
  }
  set ps_per_unit [expr {$count * ($scale eq "ns" ? 1000.0 : 1.0)}]
  dict set corners $role [dict create stem $stem lib $lib ps_per_unit $ps_per_unit \
    voltage [liberty_value $lib nom_voltage] temperature [liberty_value $lib nom_temperature]]
}

# the slow corner must be the one that the grade is defined at
set slow [dict get $corners slow]
if {[dict get $slow voltage] != 0.63 || [dict get $slow temperature] != 100} {
  error "grade: the slow corner [dict get $slow lib] is not 0.63 V, 100 C"
}

# macros whose only timing view is the typical one
set typical_only {}
foreach macro $macros {
  set views [glob -nocomplain $platform_dir/lib/NLDM/${macro}*.lib $platform_dir/lib/NLDM/${macro}*.lib.gz]
  if {[llength $views] == 0} {
    error "grade: the kit has no timing view of $macro"
  }
  set voltage [liberty_value [lindex $views 0] nom_voltage]
  if {[llength $views] == 1 && $voltage == [dict get $corners typical voltage]} {
    lappend typical_only */$macro
  }
}

# trunk layers must be routing layers of the kit, one of each direction
set channel [open $tech_lef r]
set tech [read $channel]
close $channel
set directions {}
foreach layer $trunk_layers {
  if {![regexp "LAYER $layer\\s+TYPE ROUTING ;\\s+DIRECTION (\\w+)" $tech -> direction]} {
    error "grade: $tech_lef has no routing layer $layer"
  }
  lappend directions $direction
}
if {[lsort $directions] ne {HORIZONTAL VERTICAL}} {
  error "grade: trunk layers $trunk_layers are $directions"
}

# late cell factors per role: {data clock}
set base [expr {1 + $ocv}]
set late [dict create \
  slow [list [expr {$base * (1 + $setup_grade)}] [expr {$base * (1 + $setup_grade)}]] \
  typical [list $base $base] \
  fast [list $base [expr {$base * (1 + $hold_grade)}]]]

# the flow times both corners in one session and derates are not per corner,
# so it takes the larger factor of the two
set flow_data [tcl::mathfunc::max [lindex [dict get $late slow] 0] [lindex [dict get $late fast] 0]]
set flow_clock [tcl::mathfunc::max [lindex [dict get $late slow] 1] [lindex [dict get $late fast] 1]]
dict set late flow [list $flow_data $flow_clock]
dict set corners flow [dict get $corners slow]

foreach role {slow typical fast flow} {
  lassign [dict get $late $role] data clock
  set corner [dict get $corners $role]
  set unit [dict get $corner ps_per_unit]
  set file [open $out_dir/$role.tcl w]
  if {$role eq "flow"} {
    puts $file "# grade for the flow, slow and fast corners in one session"
  } else {
    puts $file "# grade for $role from [file tail [dict get $corner lib]] ([dict get $corner voltage] V, [dict get $corner temperature] C)"
  }
  if {$data == $clock && $data != $base} {
    puts $file [format "set_timing_derate -late -cell_delay %.4f" $data]
  } else {
    if {$data != $base} {
      puts $file [format "set_timing_derate -late -data -cell_delay %.4f" $data]
    }
    if {$clock != $base} {
      puts $file [format "set_timing_derate -late -clock -cell_delay %.4f" $clock]
    }
  }
  if {[llength $typical_only] && $data != $base} {
    set macro_late [expr {(1 + $typical_view) * $data / $base}]
    puts $file [format "set_timing_derate -late -cell_delay %.4f \[get_lib_cells {%s}\]" $macro_late $typical_only]
  }
  puts $file [format "set_max_transition %g \[current_design\]" [expr {$max_transition_data_ps / $unit}]]
  puts $file [format "set_max_transition -clock_path %g \[all_clocks\]" [expr {$max_transition_clock_ps / $unit}]]
  puts $file "set grade_trunk_layers {$trunk_layers}"
  close $file
}

source flow/nel/settings.tcl

# One corner a session, because with several loaded the fast view takes the slow corner's
# clock-to-output and hides hold at the top.
set corner $::env(NEL_VIEW_CORNER)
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

# parasitics from the kit's extraction rules, once for every corner
set spef $views_dir/nel.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/6_final.odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# The constraints without set_driving_cell, since the model would count the port driver into
# every arc and the top would read hold from the block too optimistically.
set channel [open flow/nel/nel.sdc r]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $views_dir/nel_${corner}_input.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

write_timing_model -library_name nel_$corner -cell_name $design $views_dir/nel_$corner.lib

# corner-independent views, written with the slow session
if {$corner eq "slow"} {
  write_sdc $views_dir/nel.sdc
  write_abstract_lef $views_dir/nel.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/nel.v
}

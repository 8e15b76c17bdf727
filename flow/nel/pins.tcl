set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# the north row of regfiles runs to the edge, so ring pins stay east of it
set table_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_macro} {
    set table_east [expr {max($table_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set north_start [expr {$table_east + $macro_halo}]

# Clock pins: clk mid-west on M6, where the trunk starts, ring_clk mid-north. Each is one
# minimum-width wire across, since M6 allows only a few wire widths (0.064 um is none of them).
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$die_height / 2}]] \
  -pin_size {0.192 0.032} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list [expr {($north_start + $die_width) / 2}] $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# signal pins by edge
set west [lsearch -all -inline -not -exact [port_names $west_ports] clk]
set east [port_names $east_ports]
set north [lsearch -all -inline -not -exact [port_names $north_ports] ring_clk]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:$north_start-[expr {$die_width - $core_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin

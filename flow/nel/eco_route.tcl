# One ECO routing attempt, in a session of its own (see eco.tcl): reads the repaired database,
# removes the wires that NEL_ECO_DESTROY names (none, the nets of the pins listed in
# NEL_ECO_PINS, or every signal net), routes in detail from the guides and writes the result.
source flow/nel/setup.tcl
set ::clock_tree_built 1
load_design [file rootname [file tail $::env(NEL_ECO_IN)]]
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $grade_trunk_layers -]

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

set destroyed 0
switch $::env(NEL_ECO_DESTROY) {
  none {}
  lost {
    set channel [open $::env(NEL_ECO_PINS) r]
    foreach pin [split [string trim [read $channel]] \n] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 $split-1]]
      if {$inst eq "NULL"} {
        error "eco_route: no cell for the lost pin $pin"
      }
      set net [[$inst findITerm [string range $pin $split+1 end]] getNet]
      puts "eco_route: $pin is on net [$net getName]"
      incr destroyed [destroy_wire $net]
    }
    close $channel
  }
  all {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        incr destroyed [destroy_wire $net]
      }
    }
  }
  default {
    error "eco_route: NEL_ECO_DESTROY is $::env(NEL_ECO_DESTROY)"
  }
}
puts "eco_route: wires of $destroyed more nets removed"

set_thread_count [expr {min($::env(NUM_CORES) * 2, 8)}]
file delete $::env(NEL_ECO_DRC)
detailed_route -output_drc $::env(NEL_ECO_DRC) -droute_end_iter 64 -verbose 1
set_thread_count $::env(NUM_CORES)
write_db $::env(NEL_ECO_OUT)

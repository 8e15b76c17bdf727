# The hold ECO on the released database (make final): hold buffers at the
# endpoints under the hold target, placed in free sites and routed on their own nets, with
# every released cell, the wires of every other net and the clock tree left as they are.
#
# It runs in the ECO's project root build/hold (see flow/hold.mk), whose build/nel is the ECO's
# own build folder, so that the ECO's own steps run there unchanged and write nothing into the
# released build: detailed routing (eco_route.tcl) with the ECO's recovery from a DRT-1231 stop,
# and the fill (finish_fill of setup.tcl, which the ECO's fill step runs). The repair
# (hold_repair.tcl) is the hold ECO's own: it adds buffers and nothing else, and starts from the
# released database's extraction; so is the placing back of the released fillers (hold_fill.tcl). The final
# stage (final.tcl) then writes the ECO's database, netlist, GDS and extraction.
source flow/nel/settings.tcl

# the ECO's procedures, without its repair rounds
source flow/nel/source_procs.tcl
source_procs flow/nel/eco.tcl {say step read_lines count_markers}

set openroad [list openroad -no_init -no_splash -exit -threads $::env(NUM_CORES)]
set report $build_dir/reports/eco.txt
file delete $report $build_dir/reports/eco_drc.rpt

# 1. The released database and its extraction (its final stage's SPEF, from the same rules).
set released $build_dir/released.odb
set released_spef $build_dir/released.spef
foreach file [list $released $released_spef] {
  if {![file exists $file]} {
    error "hold_eco: $file is missing"
  }
}

# 2. Hold buffers, placed and routed globally; the repair stops when it would change a
# released cell.
if {[step hold_repair [list NEL_ECO_IN=$released NEL_ECO_SPEF=$released_spef NEL_ECO_REPORT=$report] \
      flow/nel/hold_repair.tcl]} {
  error "hold_eco: repair session failed, see $build_dir/logs/hold_repair.log"
}

# 3. Detailed routing of the touched nets, every other wire kept, by the ECO's routing step
# (eco_route.tcl). A pin that the router cannot reach stops it with DRT-1231, in the ECO on
# pins of cells that it did not change; each further attempt starts again from the repaired
# database and routes the nets of every pin lost so far as well. The ECO's last resort, routing
# every signal net again (route_round in eco.tcl), would reroute the clock tree's wires too, so
# it is not taken here: the ECO fails instead.
set repaired $build_dir/eco_1_repaired.odb
set routed $build_dir/eco_1_routed.odb
set changed [read_lines $build_dir/reports/eco_1_changed.txt]
set pins_file $build_dir/reports/eco_1_lost_pins.txt
set lost_pins {}
set attempts 6
for {set attempt 1} {1} {incr attempt} {
  if {$attempt > $attempts} {
    error "hold_eco: not routed in $attempts attempts"
  }
  set channel [open $pins_file w]
  puts -nonewline $channel [join $lost_pins \n]
  close $channel
  say "hold_eco: route attempt $attempt, [llength $lost_pins] lost pins' nets routed again too"
  set log eco_route_1_$attempt
  if {![step $log [list NEL_ECO_IN=$repaired NEL_ECO_OUT=$routed \
        NEL_ECO_DESTROY=[expr {$attempt == 1 ? "none" : "lost"}] NEL_ECO_PINS=$pins_file \
        NEL_ECO_DRC=$build_dir/reports/eco_drc.rpt] flow/nel/eco_route.tcl]} {
    break
  }
  set channel [open $build_dir/logs/$log.log r]
  set text [read $channel]
  close $channel
  set lost [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $lost] == 0} {
    error "hold_eco: detailed route failed, see $build_dir/logs/$log.log"
  }
  foreach {line pin} $lost {
    set inst [string range $pin 0 [string last / $pin]-1]
    set state [expr {[lsearch -exact $changed $inst] >= 0 ? "a new buffer" : "unchanged"}]
    say "hold_eco: attempt $attempt stopped with DRT-1231 on $pin, cell $state"
    lappend lost_pins $pin
  }
}
set markers [count_markers $build_dir/reports/eco_drc.rpt]
say "hold_eco: routed in attempt $attempt with $markers markers"
if {$markers > 0} {
  error "hold_eco: $markers router markers left, see $build_dir/reports/eco_drc.rpt"
}

# 4. The fill (hold_fill.tcl): the released fillers that no new cell covers go back under their
# names, and the ECO's fill step fills the sites left free around the new cells.
if {[step fill_list_released [list NEL_DB=$released NEL_FILL_LIST=$build_dir/reports/fill_released.txt] \
      scripts/fill_list.tcl]} {
  error "hold_eco: filler list of $released failed, see $build_dir/logs/fill_list_released.log"
}
set displaced_file $build_dir/reports/hold_displaced_fill.txt
if {[step hold_fill [list NEL_ECO_IN=$routed NEL_ECO_OUT=$build_dir/5_eco.odb \
      NEL_FILL_RELEASED=$build_dir/reports/fill_released.txt NEL_FILL_DISPLACED=$displaced_file] \
      flow/nel/hold_fill.tcl]} {
  error "hold_eco: fill session failed, see $build_dir/logs/hold_fill.log"
}
foreach file [glob -nocomplain $build_dir/eco_*_repaired.odb $build_dir/eco_*_routed.odb] {
  file delete $file
}

# 5. Every released filler that no new cell covers must be in the ECO database unchanged.
if {[step fill_list_eco [list NEL_DB=$build_dir/5_eco.odb NEL_FILL_LIST=$build_dir/reports/fill_eco.txt] \
      scripts/fill_list.tcl]} {
  error "hold_eco: filler list of the ECO database failed, see $build_dir/logs/fill_list_eco.log"
}
set kept [dict create]
foreach line [read_lines $build_dir/reports/fill_eco.txt] {
  dict set kept $line 1
}
set covered [dict create]
foreach name [read_lines $displaced_file] {
  dict set covered $name 1
}
set lost 0
foreach line [read_lines $build_dir/reports/fill_released.txt] {
  if {![dict exists $kept $line] && ![dict exists $covered [lindex $line 0]]} {
    incr lost
  }
}
if {$lost > 0} {
  error "hold_eco: $lost released fillers changed that no new cell covers"
}
say "hold_eco: [dict size $covered] released fillers covered by the new cells and replaced, every other one kept"
puts "hold_eco: done, [lindex [read_lines $report] end]"

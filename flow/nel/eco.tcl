# The ECO: the last slew, setup and hold misses, repaired on the routed database against an
# extraction of its wires, in rounds until hold reaches the floor below. Each step runs in an
# openroad session of its own, so that no router or extractor state carries from one to the
# next: extraction (extract.tcl), the repair and incremental global route (eco_repair.tcl),
# detailed routing (eco_route.tcl) and the fillers (eco_finish.tcl). This script only runs them.
source flow/nel/settings.tcl

set openroad [list openroad -no_init -no_splash -exit -threads $::env(NUM_CORES)]
set report $build_dir/reports/eco.txt
file delete $report $build_dir/reports/eco_drc.rpt

proc say {line} {
  puts $line
  set channel [open $::report a]
  puts $channel $line
  close $channel
}

# one step in a session of its own, with its log; returns 1 when the session failed
proc step {log environment script} {
  set failed [catch {
    exec env {*}$environment {*}$::openroad $script >& $::build_dir/logs/$log.log
  }]
  return $failed
}

proc extract {db name} {
  if {[step $name [list NEL_EXTRACT_DB=$db NEL_EXTRACT_SPEF=$::build_dir/reports/$name.spef] \
        flow/nel/extract.tcl]} {
    error "eco: extraction of $db failed, see $::build_dir/logs/$name.log"
  }
}

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc count_markers {file} {
  if {![file exists $file]} {
    error "eco: the router wrote no marker report $file"
  }
  set channel [open $file r]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $markers
}

# Routing of a round. The first attempt keeps every wire that the repair left alone. A pin that
# the router cannot reach stops it with DRT-1231; the second attempt routes the nets of the lost
# pins again as well, and the third routes every signal net again from the guides, as the ECO
# of run R4 did. Each attempt starts from the same database in a fresh session: in one session,
# a later attempt kept the stopped one's markers (run R5). On run R5's database the second
# attempt stopped on another pin of an unchanged cell in one round of ECO trial E1 and routed
# clean in the other.
proc route_round {round} {
  set before $::build_dir/eco_${round}_repaired.odb
  set after $::build_dir/eco_${round}_routed.odb
  set changed [read_lines $::build_dir/reports/eco_${round}_changed.txt]
  set lost_pins {}
  foreach {attempt destroy} {1 none 2 lost 3 all} {
    if {$attempt == 2 && [llength $lost_pins] == 0} {
      continue
    }
    set pins_file $::build_dir/reports/eco_${round}_lost_pins.txt
    set channel [open $pins_file w]
    puts $channel [join $lost_pins \n]
    close $channel
    set log eco_route_${round}_$attempt
    say "eco: round $round, route attempt $attempt ([dict get {none {wires of unchanged nets kept} lost {nets of the lost pins routed again too} all {every signal net routed again}} $destroy])"
    set failed [step $log [list NEL_ECO_IN=$before NEL_ECO_OUT=$after NEL_ECO_DESTROY=$destroy \
      NEL_ECO_PINS=$pins_file NEL_ECO_DRC=$::build_dir/reports/eco_drc.rpt] flow/nel/eco_route.tcl]
    if {!$failed} {
      set markers [count_markers $::build_dir/reports/eco_drc.rpt]
      say "eco: round $round routed in attempt $attempt with $markers markers"
      return [list $after $markers]
    }
    set channel [open $::build_dir/logs/$log.log r]
    set text [read $channel]
    close $channel
    set lost [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $lost] == 0} {
      error "eco: detailed route failed in round $round, see $::build_dir/logs/$log.log"
    }
    foreach {line pin} $lost {
      set inst [string range $pin 0 [string last / $pin]-1]
      set state [expr {[lsearch -exact $changed $inst] >= 0 ? "added, resized or moved by the ECO" : "unchanged"}]
      say "eco: round $round, attempt $attempt stopped with DRT-1231 on $pin, cell $state"
    }
    foreach {line pin} $lost {
      lappend lost_pins $pin
    }
  }
  error "eco: round $round not routed after three attempts"
}

set eco_rounds 3
set db $build_dir/5_route.odb
set markers 0
extract $db eco_round0
for {set round 1} {1} {incr round} {
  # the repair session reports the last round and, unless it is closed or the rounds are
  # spent, repairs and writes eco_N_repaired.odb
  set last [expr {$round > $eco_rounds}]
  if {[step eco_repair_$round [list NEL_ECO_IN=$db NEL_ECO_SPEF=$build_dir/reports/eco_round[expr {$round - 1}].spef \
        NEL_ECO_ROUND=$round NEL_ECO_LAST=$last NEL_ECO_REPORT=$report] flow/nel/eco_repair.tcl]} {
    error "eco: repair session of round $round failed, see $build_dir/logs/eco_repair_$round.log"
  }
  if {![file exists $build_dir/eco_${round}_repaired.odb]} {
    break
  }
  lassign [route_round $round] db markers
  extract $db eco_round$round
}

if {[step eco_finish [list NEL_ECO_IN=$db NEL_ECO_OUT=$build_dir/5_eco.odb] flow/nel/eco_finish.tcl]} {
  error "eco: finishing session failed, see $build_dir/logs/eco_finish.log"
}
foreach file [glob -nocomplain $build_dir/eco_*_repaired.odb $build_dir/eco_*_routed.odb] {
  file delete $file
}
if {$markers > 0} {
  error "eco: $markers router markers left, see $build_dir/reports/eco_drc.rpt"
}
puts "eco: done, [lindex [read_lines $report] end]"

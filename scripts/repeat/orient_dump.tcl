# Diagnostic helper: one line per instance (name, orientation, x, y in database units), sorted
# by name, so that two databases' placements can be compared with diff.
proc orient_dump {file} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [$inst getOrient] $x $y"
  }
  set out [open $file w]
  puts $out [join [lsort $lines] \n]
  close $out
}
if {[info exists ::env(NEL_DUMP_DB)]} {
  read_db $::env(NEL_DUMP_DB)
  orient_dump $::env(NEL_PROBE_OUT)
}

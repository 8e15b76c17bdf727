# source_procs FILE NAMES: defines the procedures NAMES of a flow script without running the
# script, so that the hold ECO reuses the ECO's procedures as they stand.
proc source_procs {file names} {
  set channel [open $file r]
  set command ""
  foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^\s*proc\s+(\S+)} $command -> name] && $name in $names} {
        uplevel #0 $command
      }
      set command ""
    }
  }
  close $channel
  foreach name $names {
    if {[info procs ::$name] eq ""} {
      error "source_procs: $file has no procedure $name"
    }
  }
}

# The fillers of a database, one a line: name, master, origin in DBU and orientation.
# Environment: NEL_DB (the database) and NEL_FILL_LIST (the list written).
read_db $::env(NEL_DB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    lappend lines "[$inst getName] $master [join [$inst getOrigin]] [$inst getOrient]"
  }
}
if {[llength $lines] == 0} {
  error "fill_list: $::env(NEL_DB) has no fillers"
}
set channel [open $::env(NEL_FILL_LIST) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "fill_list: [llength $lines] fillers in $::env(NEL_DB)"

# deliberate test fault: one movable cell mirrored about the y axis, R0 to MY or back
read_db $::env(NEL_DB)

set name $::env(NEL_MIRROR_CELL)
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "mirror_one_cell: no instance $name in $::env(NEL_DB)"
}
set master [$inst getMaster]
if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
  error "mirror_one_cell: $name is not a movable core cell ([$inst getPlacementStatus], [$master getType])"
}

set before [$inst getOrient]
switch $before {
  R0 { set after MY }
  MY { set after R0 }
  default { error "mirror_one_cell: $name is placed $before, neither R0 nor MY" }
}

# keep the cell on its site, since a new orientation can move the origin
set location [$inst getLocation]
$inst setOrient $after
$inst setLocation {*}$location
puts "mirror_one_cell: $name ([$master getName]) $before -> [$inst getOrient] at $location"

file mkdir [file dirname $::env(NEL_MIRRORED_DB)]
write_db $::env(NEL_MIRRORED_DB)

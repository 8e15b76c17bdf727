source flow/nel/settings.tcl

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [kit_lef $tag]
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
read_db $::env(NEL_DB)

# a bad input for the clock report: the trunk's centre buffer swapped for the weakest one
set inst [[ord::get_db_block] findInst clk_trunk_center]
if {$inst eq "NULL"} {
  error "slow_buffer: no clk_trunk_center in $::env(NEL_DB)"
}
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
puts "slow_buffer: [$inst getName] [[$inst getMaster] getName] -> [$weak getName]"
$inst swapMaster $weak
file mkdir [file dirname $::env(NEL_SLOWED_DB)]
write_db $::env(NEL_SLOWED_DB)

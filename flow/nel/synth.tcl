yosys -import
source flow/nel/settings.tcl

set libs {}
foreach tag $vt_tags {
  lappend libs {*}[kit_libs slow $tag]
}
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# kit cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}

# rtl
foreach file $::env(NEL_RTL_FILES) {
  read_verilog -defer $file
}
if {[info exists ::env(NEL_FWD_DEPTH)] && $::env(NEL_FWD_DEPTH) ne ""} {
  chparam -set FWD_DEPTH $::env(NEL_FWD_DEPTH) $design
}
hierarchy -check -top $design

# generic synthesis, no abc here and no full-adder cells, so that the slow-corner
# mapping below sees the whole logic cone
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops are named after the register they hold, because flattening leaves them with generated
# names, which the crossing list and the reports then cannot use.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops: LVT only, DFFHQx4 excluded because it has no scan twin
dfflibmap -liberty [lindex [kit_libs slow [lindex $vt_tags 0]] 3] {*}$dont_use
opt
setundef -zero

# logic at the slow corner
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buffer

# reports and netlist
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty -liberty [macro_lib $table_macro] -liberty [macro_lib $spill_macro]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

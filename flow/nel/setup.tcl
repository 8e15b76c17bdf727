source flow/nel/settings.tcl
source flow/nel/checks.tcl

set_thread_count $::env(NUM_CORES)
set ::env(NEL_MODE) func

# libraries, slow and fast corner in one session
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach tag [list {*}$vt_tags $driver_vt_tag] {
    foreach lib [kit_libs $corner $tag] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner [macro_lib $macro]
  }
}

# abstracts
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [kit_lef $tag]
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}

proc load_design {stage} {
  if {$stage eq "synth"} {
    read_verilog $::build_dir/1_synth.v
    link_design $::design
  } else {
    read_db $::build_dir/$stage.odb
  }

  # cells the flow may not add or resize to, RVT having no LEF here is barred by openroad itself
  set_dont_use [get_lib_cells $::dont_use_cells]

  # wire models: the kit's layer values, M8 and M9 from its extraction rules
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  read_constraints flow/nel/nel.sdc
}

# The resizer leaves constant nets alone, so the case analysis on test_mode is lifted while
# slew, capacitance and fanout are repaired, or the test-enable nets keep their slew. Slew is
# repaired to 15% under the limit, since the scan-enable pins gained 8% from the estimates to
# extraction in run R3.
proc repair_design_all {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 15
  set_case_analysis 0 [get_ports test_mode]
}

# Filler in every flavour, since the placer matches each gap to the implant of its neighbours,
# and no decap, since decap cells placed after routing can break spacing to the wires. Then the
# supplies are connected and the placement checked.
proc finish_fill {} {
  set fillers {}
  foreach tag $::vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_supplies
  check_placement -verbose
}

# read_one_corner CORNER: the kit's cell libraries of every flavour in the flow and the macros'
# views at one corner, with the LEF of each, for the own scripts that time one corner a session
# as sign-off does. Needs flow/nel/settings.tcl.
proc read_one_corner {corner} {
  suppress_message STA 1212
  foreach tag [list {*}$::vt_tags $::driver_vt_tag] {
    foreach lib [kit_libs $corner $tag] {
      read_liberty $lib
    }
  }
  foreach macro $::macros {
    read_liberty [macro_lib $macro]
  }
  read_lef $::tech_lef
  foreach tag $::vt_tags {
    read_lef [kit_lef $tag]
  }
  foreach macro $::macros {
    read_lef [macro_lef $macro]
  }
}

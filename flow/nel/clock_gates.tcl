# OpenSTA drops the ICG's unconditional CLK to GCLK arc while ENA+SE, the condition of an arc
# with only a falling edge, is constant 1, so a gate whose enable the mode holds at 1 (SE in
# shift and capture) passes no rising edge and its registers go untimed. such a gate passes the
# clock unchanged, so its enables are set don't-care, which cannot be undone, and the rising
# edge takes the unconditional arc as in func mode while the other constants stay
proc free_held_clock_gates {} {
  set gates {}
  set enables {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pins [get_pins [list [get_full_name $gate]/ENA [get_full_name $gate]/SE]]
    if {"1" in [lmap pin $pins {sta::pin_sim_logic_value $pin}]} {
      lappend enables {*}$pins
      lappend gates [get_full_name $gate]
    }
  }
  if {[llength $enables]} {
    # each freed pin would warn that its propagated constant is overridden
    suppress_message STA 1521
    set_logic_dc $enables
  }
  return $gates
}

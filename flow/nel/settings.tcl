set design nel
set build_dir build/nel

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# threshold flavours: LVT first, so flops and clock buffers are LVT
set vt_tags {L SL}

# RVT is loaded only for the port driver BUFx2_ASAP7_75t_R and is never placed
set driver_vt_tag R

set corner_stems {slow SS typical TT fast FF}

proc kit_lef {tag} {
  return $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc kit_libs {corner tag} {
  set stem [dict get $::corner_stems $corner]
  set flavour [dict get {L LVT SL SLVT R RVT} $tag]
  set dir $::platform_dir/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${flavour}_${stem}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${flavour}_${stem}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${flavour}_${stem}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${flavour}_${stem}_nldm_220123.lib \
    $dir/asap7sc7p5t_SIMPLE_${flavour}_${stem}_nldm_211120.lib.gz]
}

# macros
set table_macro fakeregfile_128x64
set spill_macro fakeram7_256x256
set macros [list $table_macro $spill_macro]

proc macro_lef {name} {
  return $::platform_dir/lef/$name.lef
}

proc macro_lib {name} {
  return $::platform_dir/lib/NLDM/$name.lib
}

# synthesis
set clock_period_ps 1000
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# floorplan
set core_utilization 0.53
set die_aspect 2.0
set core_margin 2.16
set grid_x 0.054
set macro_halo 1.08
set west_zone 21.6
set table_channel 16.2
set spill_channel 22.032
set min_row_gap 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# orientation by side and half of a regfile and by number of a spill RAM, so that every
# pair faces its channel with the clock pins towards the spine
set macro_orientations {
  table00 MY table01 R0 table10 R180 table11 MX
  spill0 MY spill1 R0
}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_ports {ev_i_* tb_time* clk rst_n test_mode scan_*}
set east_ports {ev_o_* exp_*}
set north_ports {ring_*}

# routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set power_only_layers {M8 M9}

# power grid
set supply_net VDD
set ground_net VSS

# placement
set place_density 0.62
set setup_slack_margin 0
set max_repair_buffer_percent 20

if {[info exists ::env(SIGNOFF_MODE)]} {
  set nel_mode $::env(SIGNOFF_MODE)
  set nel_grade $::env(SIGNOFF_ROLE)
} else {
  set nel_mode $::env(NEL_MODE)
  set nel_grade flow
}
# func: functional operation; shift: the scan chains shift; capture: the stuck-at capture
# cycle of scan, with the chains' functional inputs selected under test mode
if {$nel_mode ni {func shift capture}} {
  error "nel.sdc: mode $nel_mode is none of func, shift and capture"
}

# clocks, in ps and fF like the kit's Liberty
if {$nel_mode eq "func"} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
} else {
  # shift and capture run on the tester's 100 MHz test clock, which drives both clock ports
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# scan_en and test_mode are static: both 0 in functional operation, both 1 while the chains
# shift; in capture test_mode stays 1 (clock gates open, resets held off) and scan_en is 0
if {$nel_grade eq "flow"} {
  # The flow leaves scan_en free, so that the shift paths into the scan inputs get their hold
  # repair with the functional clock. scan_en is then timed like an event input, which is
  # stricter than its static use needs.
  set_case_analysis 0 [get_ports test_mode]
  set_input_delay 400 -clock clk [get_ports scan_en]
} else {
  # test_mode is 1 in both test modes; scan_en is 1 only while the chains shift
  set_case_analysis [expr {$nel_mode ne "func"}] [get_ports test_mode]
  set_case_analysis [expr {$nel_mode eq "shift"}] [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the regfile and RAM have only a typical view, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]

# grade, generated from the kit by make
source build/nel/grade/$nel_grade.tcl

# core clock ports
set core [at_mean_arrival clk]
set event_inputs [get_ports {ev_i_vld ev_i_data[*]}]
set_input_delay {*}$core -max 400 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs
set time_inputs [get_ports {tb_time[*]}]
set_input_delay {*}$core -max 550 $time_inputs
set_input_delay {*}$core -min 0 $time_inputs
set export_inputs [get_ports exp_tready]
set_input_delay {*}$core -max 550 $export_inputs
set_input_delay {*}$core -min 0 $export_inputs
set event_outputs [get_ports {ev_o_vld ev_o_data[*] ev_o_ticket[*]}]
set_output_delay {*}$core -max 450 $event_outputs
set_output_delay {*}$core -min 0 $event_outputs
set export_outputs [get_ports {exp_tvalid exp_tdata[*] exp_tkeep[*] exp_tlast}]
set_output_delay {*}$core -max 550 $export_outputs
set_output_delay {*}$core -min 0 $export_outputs

# ring clock ports
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_i_vld ring_i_sop ring_i_data[*]}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_o_vld ring_o_sop ring_o_data[*]}]
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports, chains 0 to 6 on clk and chain 7 on ring_clk, with the budgets of the event ports
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 450 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n is asynchronous and feeds only the two-flop core reset synchronizer, so its wire gets
# a one core period bound in place of a budget and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise feeds only the two-flop ring reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# the clocks are asynchronous: every crossing is a two-flop synchronizer or data that the
# four-phase handshake holds stable for several cycles, so each path is bounded to one core
# period and has no hold check.
# In shift the crossings carry no data: every chain stays in one domain and scan_en selects
# the scan inputs. In capture the tester pulses clk and ring_clk in separate capture cycles,
# never both in one (the pattern generator's clocking rule for the two domains, stated in the
# integration notes): a crossing's source holds its shifted-in value while the other clock
# captures, so no capture edge races it and the paths keep the same bound, far inside the
# 10 ns test period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound for the handshake request and write data going into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

source flow/nel/setup.tcl
load_design 2_floorplan
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# placement without the pins, scan chains by location, then the pins by edge next to their logic
global_placement -skip_io -density $place_density
source flow/nel/scan.tcl
scan_stitch
source flow/nel/pins.tcl

# timing-driven placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout at both corners
buffer_ports -inputs -outputs

repair_design_all
detailed_placement
estimate_parasitics -placement

# setup repair on the legal placement
repair_timing -setup -setup_margin $setup_slack_margin -repair_tns 100 \
  -max_buffer_percent $max_repair_buffer_percent
detailed_placement

# the mirroring step in a session of its own, as in the clock-tree stage (cts.tcl says why)
write_db $build_dir/3_place_unmirrored.odb

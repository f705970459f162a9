# Global routing
set both_corners 1
source flow/load.tcl
read_db $build_dir/8_5_func_recheck.odb
set block [ord::get_db_block]
source flow/mode.tcl

# Metal1 holds the rails and the cell pins, so signal wires start on Metal2.
# The reserve on Metal2 and Metal3 is smaller than in placement, because the
# overflow left near the SRAM pin edges (run 14, 550 gcells of one or two
# tracks) did not clear in 25 extra passes at 0.65 and 0.5. What is left after
# a bounded number of passes goes to the detailed router, and the overflow is
# reported.
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
pin_access
global_route -congestion_report_file $build_dir/9_global_route_congestion.rpt -congestion_iterations 20 \
  -allow_congestion -verbose

# timing with routed wires
estimate_parasitics -global_routing
report_corners "after global routing"

# Repair with the routed wires. Nets that cross between the FFT and the
# equalizer SRAMs route up to 1.5 mm (0.24 pF on an sg13g2_a221oi_1, 4.1 ns,
# run 14 probe), which the placement estimate did not show.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}]
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/9_global_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "after repair_design"

repair_timing -setup -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/9_global_route_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners "after timing repair"
global_connect

# antennas
repair_antennas $antenna_diode -iterations 2 -ratio_margin 20
sta::redirect_string_begin
check_antennas
puts [sta::redirect_string_end]
estimate_parasitics -global_routing
report_corners "after antenna repair"
write_db $build_dir/9_global_route.odb

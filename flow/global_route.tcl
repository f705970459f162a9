# Global routing
set both_corners 1
source flow/load.tcl
read_db $build_dir/8_5_func_recheck.odb
set block [ord::get_db_block]
source flow/mode.tcl

# Metal1 holds the rails and the cell pins, so signal wires start on Metal2.
# The router's congestion passes are bounded. Nets between the SRAM channels
# of the centre column leave them only at the column's east and west ends, and
# each further pass moves more of them on detours round the column (run 16
# probes from the same database: 5 passes left 433 gcells of overflow at
# -1.70 ns, 10 passes 56 at -2.70 ns, 20 passes 46 at -3.84 ns). What
# overflow is left goes to the detailed router, and is reported.
set global_route_passes 10
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
pin_access
proc route_all {report} {
  global_route -congestion_report_file $report -congestion_iterations $::global_route_passes \
    -allow_congestion -verbose
}
route_all $build_dir/9_global_route_congestion_first.rpt

# timing with routed wires
estimate_parasitics -global_routing
report_corners "after global routing"

# Repair slew and capacitance with the routed wires. Nets that cross between
# the FFT and the equalizer SRAMs route up to 1.5 mm (0.24 pF on an
# sg13g2_a221oi_1, 4.1 ns, run 14 probe), which the placement estimate did not
# show. Setup and hold are not repaired here: with routed parasitics the
# resizer reroutes each changed net incrementally, and in this congestion
# setup repair made no progress past its first pass in 8 minutes (run 16).
# They are repaired on the extracted layout instead.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}]
set_placement_padding -global -left 1 -right 1
repair_design
detailed_placement

# The new and moved cells are routed by a second full pass. The incremental
# router did not end in 20 minutes on 85 repair buffers in this congestion
# (run 16), while a full pass takes about 4.
route_all $build_dir/9_global_route_congestion.rpt
estimate_parasitics -global_routing
report_corners "after repair, routed again"
global_connect

# Antennas are repaired on the routed wires in the detailed-routing stage,
# since the router's incremental update stalls here as above.
write_db $build_dir/9_global_route.odb

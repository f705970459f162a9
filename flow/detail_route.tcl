# Detailed routing
set both_corners 1
source flow/load.tcl
read_db $build_dir/9_global_route.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "the database holds no global routes"
}

# Fill the rows before routing, so the router sees the fill cells. Decap
# cells are left out because they break the kit's M1.b rule.
filler_placement $fill_cells
global_connect
sta::redirect_string_begin
set placement_failed [catch {check_placement -verbose} placement_error]
puts [sta::redirect_string_end]
if {$placement_failed} {
  fail "check_placement: $placement_error"
}

# route
# The search-and-repair passes are bounded, so that a layout that does not
# converge still reaches the checks, which then list what is left. In run 16
# passes 0 to 9 took 33 minutes at 12 threads and left 473 violations beside
# the SRAM column, and pass 10 alone ran over 30 minutes. The router counts
# its passes from 0, so the bound of 9 ends after pass 9.
set detail_route_passes 9
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
set route_arguments [list -output_drc $build_dir/10_detail_route_drc.rpt \
  -verbose 1 -drc_report_iter_step 10 -droute_end_iter $detail_route_passes]
detailed_route {*}$route_arguments

# Repair antennas that the routed wires still break. The diodes need room,
# so the fill comes out around each repair and goes back after it. Each
# round routes again over every region that still has violations, and with
# the violations left beside the SRAM column a round would take as long as
# the passes above, so no round runs until the routing converges; the
# violations are counted below and judged by the sign-off.
set detail_antenna_rounds 0
for {set round 1} {$round <= $detail_antenna_rounds} {incr round} {
  sta::redirect_string_begin
  set violations [check_antennas]
  puts [sta::redirect_string_end]
  puts "antenna round $round: $violations violating nets"
  if {$violations == 0} break
  remove_fillers
  repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_arguments
}

# results
sta::redirect_string_begin
set violations [check_antennas]
puts [sta::redirect_string_end]
puts "antenna violations after routing $violations"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets $unrouted"
write_db $build_dir/10_detail_route.odb

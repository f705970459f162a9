# Detailed routing
set both_corners 1
source flow/load.tcl
read_db $build_dir/9_global_route.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "the database holds no global routes"
}

# Remove gate clones whose outputs reach no pin, and then any driver that
# fed only them. Timing-driven global placement cloned the host clock mux,
# moved none of its loads and left the copy's A1 unconnected (runs 16 and
# 18). The router stops on a pin that no net leaves (DRT-0222), so the clock
# buffer that fed only the copy goes with it. Dummy clock loads (clkload*)
# have no loads by design and stay.
proc dead_outputs {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set candidates {}
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [dead_outputs $inst]} {
    lappend candidates $inst
  }
}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      set driver [$net getFirstOutput]
      $iterm disconnect
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
  }
  puts "removed unconnected [$inst getName]"
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    if {[lsearch -exact $candidates $driver] < 0 && ![[$driver getMaster] isSequential] && [dead_outputs $driver]} {
      lappend candidates $driver
    }
  }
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

# Clock trees
source flow/load.tcl
read_db $build_dir/7_detail_place.odb
source $build_dir/2_floorplan_outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/timing.tcl

# The domain muxes and stagger selects drive whole trees, so they take
# the stronger multiplexer.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_1"} continue
  if {[regexp {u_stagger_[a-z0-9_]+\.u_select$|u_(adc|host)_clock_mux\.u_mux$} [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
  }
}

# The functional constraints hold test_mode at 0, so the trees are built
# from the three clock pads through the domain muxes and stagger wrappers.
# The liberty fanout limit of 8 binds clock nets too, so no cluster may hold
# more sinks than that.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
clock_tree_synthesis \
  -buf_list $clock_tree_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_tree_fanout \
  -sink_clustering_max_diameter $clock_cluster_diameter_um \
  -distance_between_buffers $clock_buffer_distance_um \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# gates, SRAM clocks and groups balanced
set ::clock_tree_built 1
source flow/clock_balance.tcl

# clock buffers by strength
set clock_buffers [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr clock_buffers [[$inst getMaster] getName]
  }
}
dict for {master count} $clock_buffers {
  puts "clock buffers $master $count"
}

# legalize
detailed_placement
sta::redirect_string_begin
set placement_failed [catch {check_placement -verbose} placement_error]
puts [sta::redirect_string_end]
if {$placement_failed} {
  fail "check_placement: $placement_error"
}
# supply pins of the new cells
global_connect
write_db $build_dir/8_1_cts.odb

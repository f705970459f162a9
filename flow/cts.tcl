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

# Split the clock inverters. Synthesis puts one small inverter ahead of the
# falling-edge flip-flops, and the tree builder takes it for a sink, so it
# would drive them all at the end of the tree. Each group of at most seven
# of them gets a strong inverter of its own, placed among its flip-flops.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set inverter_loads 7
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set input_net [[$inst findITerm A] getNet]
  set output_net [$output getNet]
  if {$output_net eq "NULL" || $input_net eq "NULL"} continue
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set loads {}
      break
    }
    lappend loads [list [lindex [centre [$iterm getInst]] 1] $iterm]
  }
  if {[llength $loads] == 0} continue
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + $inverter_loads - 1) / $inverter_loads}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set name [$inst getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set inverter [odb::dbInst_create $block $inverter_master clock_inverter_${group}_$name]
    set net [odb::dbNet_create $block clock_inverter_net_${group}_$name]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $input_net
    [$inverter findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst]] member_x member_y
      set x [expr {$x + $member_x / [llength $members]}]
      set y [expr {$y + $member_y / [llength $members]}]
    }
    $inverter setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inverter setPlacementStatus PLACED
  }
  puts "clock inverter $name split into $groups for [llength $loads] flip-flops"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The functional constraints hold test_mode at 0, so the trees are built
# from the three clock pads through the domain muxes and stagger wrappers.
# The liberty fanout limit of 8 binds clock nets too, so no cluster may hold
# more sinks than that. The tree buffers may stand over the macros and are
# legalized below. Kept off the macros, the branch point above the flip-flops
# in the FFT channel moved 500 um north and left them 0.25 ns late.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
clock_tree_synthesis \
  -buf_list $clock_tree_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_tree_fanout \
  -sink_clustering_max_diameter $clock_cluster_diameter_um \
  -distance_between_buffers $clock_buffer_distance_um \
  -no_obstruction_aware \
  -repair_clock_nets \
  -apply_ndr none

# Move each clock gate beside the root buffer of its subtree. The placer
# left gates up to 465 um from their registers in run 23, and the gate's
# weak output then drove the wire to its subtree (0.95 ns at the xcorr
# history gate, all of it skew against ungated registers). The strong
# buffer that feeds the gate takes the long wire instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
  set root [lindex $loads 0]
  lassign [centre $inst] old_x old_y
  lassign [$root getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lassign [centre $inst] new_x new_y
  puts [format "clock gate %s moved %.1f um to its subtree root %s" [$inst getName] \
    [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}] [$root getName]]
}

# Put repeaters on the long root wires from the selects to their trees.
# They carried up to 1.1 ns of slew.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_repeater_distance_um

# gates, SRAM clocks and groups balanced
set ::clock_tree_built 1
source flow/clock_balance.tcl

# Split the clock cells that drive more than the fanout limit. The tree
# builder gave the root buffer of the status capture clock's tree 16 loads
# in runs 25 and 26. Copies of the cell, fed from its input net and placed
# beside it, take the loads in groups by position, so every load keeps the
# same depth of tree.
set split_cells 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads [list [lindex [centre [$iterm getInst]] 0] $iterm]
    }
  }
  if {[llength $loads] <= $clock_tree_fanout} continue
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + $clock_tree_fanout - 1) / $clock_tree_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$group]
    set net [odb::dbNet_create $block [$inst getName]_split_net_$group]
    $net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split_cells
  }
  puts "clock cell [$inst getName] with [llength $loads] loads split into $groups"
}
puts "clock cells added by splitting: $split_cells"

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

# Placed design repair
source flow/load.tcl
read_db $build_dir/6_2_scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The legalizer treats partial blockages as hard and then fails on the
# register channels, so drop them once global placement has used them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

source flow/timing.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}]
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_tns

# fanout trees ahead of the resizer
source flow/fanout_trees.tcl
estimate_parasitics -placement
puts "after fanout trees"
report_worst_slack -max
report_tns

# slew, capacitance and fanout
# Keep the two weakest buffers and the delay cells out of this stage's
# repairs. Without buf_1 and buf_2 the resizer takes sg13g2_dlygate4sd3_1 as
# its buffer, at 1.0 to 1.7 ns a stage. Later stages may still use them. The
# -buffer_gain option of repair_design is deprecated in this OpenROAD and
# stops it with EST-0104.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]

# Repair to a 1.0 ns slew in place of the Liberty default of 2.5 ns. At the
# default an sg13g2_nand3_1 drove an 840 um wire in the equalizer at 1.75 ns
# without a buffer. The limit holds in this stage only, not in the constraints.
set_max_transition 1.0 [current_design]
source flow/macro_crossings.tcl
drive_macro_crossings $macro_crossing_buffer
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts "after repair_design"
report_worst_slack -max
report_tns
detailed_placement
estimate_parasitics -placement

# setup
# Repair to a margin, so the clock tree and routed wires start from positive
# slack. Without it the repair stops at zero (+0.007 ns on 0e70aac).
set placement_setup_margin_ns 0.30
keep_clock_path 1
repair_timing -setup -setup_margin $placement_setup_margin_ns -repair_tns 100 -max_passes 1000 -verbose
keep_clock_path 0
estimate_parasitics -placement
puts "after repair_timing"
report_worst_slack -max
report_tns

# buffers by strength
set buffer_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
    dict incr buffer_counts $master
  }
}
dict for {master count} [lsort -stride 2 -dictionary $buffer_counts] {
  puts "buffers $master $count"
}

# supply pins of the new buffers
global_connect
write_db $build_dir/6_3_repair.odb

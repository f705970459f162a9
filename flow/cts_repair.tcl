# Timing repair after the clock trees, functional mode
set both_corners 1
source flow/load.tcl
read_db $build_dir/8_1_cts.odb
set block [ord::get_db_block]
source flow/mode.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}]
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
report_corners "after the clock trees"

# slew, capacitance and fanout
repair_design
estimate_parasitics -placement
report_corners "after repair_design"

# setup
keep_clock_path 1
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -max_passes 1000
keep_clock_path 0
estimate_parasitics -placement
report_corners "after setup repair"

# Repair hold at both corners. The SRAM inputs need the most at the slow
# corner.
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 20
estimate_parasitics -placement
report_corners "after hold repair"

# legalize
detailed_placement
sta::redirect_string_begin
set placement_failed [catch {check_placement -verbose} placement_error]
puts [sta::redirect_string_end]
if {$placement_failed} {
  fail "check_placement: $placement_error"
}
estimate_parasitics -placement
report_corners "after legalization"
# supply pins of the new cells
global_connect
write_db $build_dir/8_2_cts_repair.odb

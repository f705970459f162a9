# Hold repair in a test mode
# With the stagger on, a path from an early group to a later one is a hold
# check in shift and capture mode. Such paths that miss are short ones, so
# their buffers cost no functional setup, which the next stages report.
set both_corners 1
source flow/load.tcl
set input_stage $::env(INPUT_STAGE)
set output_stage $::env(OUTPUT_STAGE)
read_db $build_dir/$input_stage.odb
set block [ord::get_db_block]
source flow/mode.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}]
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
report_corners "before hold repair"
if {$timing_mode eq "shift"} {
  source flow/stagger_trim.tcl
  source flow/scan_enable_delay.tcl
}

# hold at both corners, with the new delay cells listed for the functional
# check that follows
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 20
set added [open $build_dir/${output_stage}_hold_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $added [$inst getName]
  }
}
close $added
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
write_db $build_dir/$output_stage.odb

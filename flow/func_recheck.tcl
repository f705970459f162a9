# Functional setup after the test-mode hold repair
# A shift-mode hold cell on a path that the functional mode needs costs up
# to 4 ns of setup (run 14: -0.17 to -2.60 ns). Such cells come out again,
# and the shift or capture hold miss that they mended stays open and is
# reported by the sign-off.
set both_corners 1
source flow/load.tcl
read_db $build_dir/8_4_capture_hold.odb
set block [ord::get_db_block]
source flow/mode.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}]
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
report_corners "after the test-mode hold repair"

# cells that the test-mode hold repair added
set test_hold_cells [dict create]
foreach stage {8_3_shift_hold 8_4_capture_hold} {
  set file [open $build_dir/${stage}_hold_cells.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      dict set test_hold_cells $name 1
    }
  }
  close $file
}
puts "test-mode hold cells [dict size $test_hold_cells]"

# Remove those on failing functional paths, a round at a time, because a
# removal moves the worst path.
set removed_total 0
for {set round 1} {$round <= 8} {incr round} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] != 1} continue
      set inst_name [get_full_name $cell]
      if {[dict exists $test_hold_cells $inst_name] && [$block findInst $inst_name] ne "NULL"} {
        dict set names $inst_name 1
      }
    }
  }
  set names [dict keys $names]
  puts "round $round: [llength $names] test-mode hold cells on failing functional paths"
  if {[llength $names] == 0} break
  remove_buffers {*}$names
  incr removed_total [llength $names]
  estimate_parasitics -placement
}
puts "test-mode hold cells removed $removed_total"
report_corners "after removing test-mode hold cells"

# setup, then hold, in the functional mode
keep_clock_path 1
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -max_passes 1000
keep_clock_path 0
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 20
estimate_parasitics -placement
report_corners "after functional repair"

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
write_db $build_dir/8_5_func_recheck.odb

# Timing in every mode at both corners
set ::clock_tree_built 1

# Read each mode's constraints inside a capture, so that a constraint that
# matches no object stops the flow.
foreach mode $timing_modes {
  sta::redirect_string_begin
  set sdc_failed [catch {read_sdc -mode $mode constraints/$mode.sdc} sdc_error]
  set sdc_messages [sta::redirect_string_end]
  puts $sdc_messages
  if {$sdc_failed} {
    fail "reading constraints/$mode.sdc: $sdc_error"
  }
  if {[regexp -all -line {(not found|no valid objects|matches no)} $sdc_messages] > 0} {
    fail "constraints/$mode.sdc has constraints that match nothing"
  }
}

# one scene for each mode and corner
foreach mode $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl

# worst setup and hold slack of every scene
proc report_scenes {title} {
  puts "slack $title"
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set setup [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set hold [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set setup_slack [expr {$setup eq "" ? "none" : [format %.3f [get_property $setup slack]]}]
      set hold_slack [expr {$hold eq "" ? "none" : [format %.3f [get_property $hold slack]]}]
      puts [format "  %-14s setup %8s  hold %8s" $scene $setup_slack $hold_slack]
    }
  }
}

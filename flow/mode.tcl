# Timing of one mode at both corners
# OpenSTA's scenes of several modes in one session crashed in path searches,
# so each mode is timed and repaired in a session of its own.
set timing_mode func
if {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}
source flow/corner_rc.tcl
set ::clock_tree_built 1

# Read the constraints inside a capture, so that a constraint that matches
# no object stops the flow.
sta::redirect_string_begin
set sdc_failed [catch {read_sdc constraints/$timing_mode.sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {$sdc_failed} {
  fail "reading constraints/$timing_mode.sdc: $sdc_error"
}
if {[regexp -all -line {(not found|no valid objects|matches no)} $sdc_messages] > 0} {
  fail "constraints/$timing_mode.sdc has constraints that match nothing"
}

# worst setup and hold slack at each corner
# A path found earlier is freed by the next search, so each slack is read at
# once.
proc worst_path_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.3f [get_property $path slack]]
}

proc report_corners {title} {
  puts "slack $title"
  foreach corner {slow fast} {
    set setup_slack [worst_path_slack max $corner]
    set hold_slack [worst_path_slack min $corner]
    puts [format "  %-7s %-5s setup %8s  hold %8s" $::timing_mode $corner $setup_slack $hold_slack]
  }
}

# Scan enable delay
# The tester changes scan_en 1.0 to 8.0 ns after the test clock's edge, and
# the last group's clock reaches its flip-flops later than that. A delay
# chain right after the scan_en pad holds every scan enable pin until the
# edge that the old value must still control has passed. The chain is sized
# from the worst hold slack at the scan enable pins at each corner.
# Run 23 sized the chain to 0.30 ns here and signed off at -0.054 ns, run 25
# to 0.319 ns and signed off at -0.485 ns: the tree, repair and extraction
# took 0.35 to 0.80 ns. Setup at these pins has over 11 ns to spare.
set scan_enable_margin_ns 1.20
set scan_enable_delay_cell sg13g2_dlygate4sd3_1

unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max 8.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 1.0 [get_ports scan_en]
estimate_parasitics -placement

# the net from the scan_en pad into the core
set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad_output [[$iterm getInst] findITerm p2c]
  if {$pad_output ne "NULL"} {
    set scan_enable_net [$pad_output getNet]
  }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
  fail "no core net behind the scan_en pad"
}

proc scan_enable_hold {corner} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] -filter "name == SCE"]
  set path [lindex [find_timing_paths -path_delay min -to $pins -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no hold path to a scan enable pin at $corner"
  }
  return [get_property $path slack]
}

# Add delay cells until both corners have the margin. The first cell drives
# the whole tree and adds far more than the next ones, so each is measured.
set slack_before [dict create]
foreach corner {slow fast} {
  dict set slack_before $corner [scan_enable_hold $corner]
}
puts [format "scan enable hold before the chain: slow %.3f ns, fast %.3f ns" [dict get $slack_before slow] [dict get $slack_before fast]]
set delay_count 0
proc add_scan_enable_delay {} {
  global scan_enable_net scan_enable_delay_cell delay_count block
  set loads {}
  foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set name scan_enable_delay_${delay_count}_
  insert_buffer -buffer_cell $scan_enable_delay_cell -load_pins $loads -buffer_name $name -net_name ${name}net

  # The new cell and net carry a number after the names given, so the cell
  # is found by its prefix and the net taken from its output. The prefix
  # ends in an underscore, since cell 1 with the number 3 appended would
  # otherwise match the prefix of cell 13.
  set cells [get_cells -quiet "${name}*"]
  if {[llength $cells] != 1} {
    fail "expected one delay cell ${name}* after insert_buffer, found [llength $cells]"
  }
  set inst [$block findInst [get_full_name [lindex $cells 0]]]
  set scan_enable_net [[$inst findITerm X] getNet]
  incr delay_count
}
while {[scan_enable_hold slow] < $scan_enable_margin_ns || [scan_enable_hold fast] < $scan_enable_margin_ns} {
  if {$delay_count >= 24} {
    fail "24 scan enable delay cells leave hold under $scan_enable_margin_ns ns"
  }
  add_scan_enable_delay
  estimate_parasitics -placement
}
puts [format "scan enable delay cells %d, hold after: slow %.3f ns, fast %.3f ns" $delay_count [scan_enable_hold slow] [scan_enable_hold fast]]

# back to the mode's own constraints
set_case_analysis 1 [get_ports scan_en]

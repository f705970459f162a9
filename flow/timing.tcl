# Placement timing set-up
source flow/corner_rc.tcl

# The constraints are read inside a capture, so that a constraint that
# matches no object stops the flow.
set sdc_file constraints/func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
if {$sdc_failed} {
  fail "reading $sdc_file: $sdc_error"
}
set unmatched [regexp -all -line {(not found|no valid objects|matches no)} $sdc_messages]
if {$unmatched > 0} {
  fail "$unmatched constraints in $sdc_file match nothing"
}

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
set unconstrained {}
foreach line [split $setup_messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend unconstrained $pin_name
    continue
  }

  # Scan data pins are timed in the shift mode, and a path bounded only by a
  # set_max_delay is listed here although it is timed.
  if {[get_property $pin lib_pin_name] eq "SCD"} continue
  if {[llength [find_timing_paths -to $pin -path_delay max]] > 0} continue
  lappend unconstrained $pin_name
}
foreach pin_name $unconstrained {
  puts "unconstrained endpoint $pin_name"
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] endpoints are unconstrained"
}

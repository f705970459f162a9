# Timing and antenna ECO on the routed database
set both_corners 1
source flow/load.tcl

set input_odb $build_dir/10_detail_route.odb
set before_spef $build_dir/11_eco_before.spef

# The edits are routed in a process of its own, started once they are
# written. After a detailed_route that stopped with DRT-1231, a second call
# in the same session kept the first call's state (run 30: 23,377 violations
# at the start and at the end of the full reroute), so a reroute gets a fresh
# process too.
set route_phase [info exists ::env(ECO_ROUTE_INPUT)]
if {$route_phase} {
  set input_odb $::env(ECO_ROUTE_INPUT)
}

# The extraction of the input runs in a process of its own, started below.
# extract_parasitics rewrites the wires it reads and drops the router's
# patches, and this session routes the database again and writes it.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $input_odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT)
  exit
}

set stage_start [clock seconds]
proc step {message} {
  puts [format "eco %5d s: %s" [expr {[clock seconds] - $::stage_start}] $message]
}

# load
step "reading $input_odb"
read_db $input_odb
set block [ord::get_db_block]
source flow/corner_rc.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}]
set hold_delay_cell sg13g2_dlygate4sd3_1
# delay of one hold cell at the slow corner, with margin
set hold_cell_delay_ns 0.70
# path mend cells, longest first, with their slow delay and margin
set mend_delay_cells {{sg13g2_dlygate4sd3_1 0.70} {sg13g2_dlygate4sd2_1 0.42} {sg13g2_dlygate4sd1_1 0.33}}
set mend_rounds 8
set modes {func shift capture}
set design_margin_pct 20
set clock_repeater sg13g2_buf_8
# clock delay cells, longest first, with their slow delay and margin
set skew_cells_by_delay {{sg13g2_dlygate4sd1_1 0.30} {sg13g2_buf_2 0.12}}
set clock_pin_slew_ns 0.150

# extract
if {!$route_phase} {
  step "extracting the routed wires into $before_spef"
  if {[catch {exec env ECO_EXTRACT=$before_spef openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr} message]} {
    fail "extraction of $input_odb: $message"
  }
}

# Pins of every signal net, to find the nets that the edits change.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Master and location of every placed cell.
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Time one mode. OpenSTA crashed with several modes as scenes in one session,
# so the constraints and parasitics are cleared and read again for each mode.
# Nets that the edits changed are estimated from their placement, since the
# extracted file describes them as they were before.
proc time_mode {mode} {
  global spef spef_pins
  if {[info exists ::timing_mode]} {
    sta::clear_sta
  }
  set ::env(TIMING_MODE) $mode
  uplevel #0 {source flow/mode.tcl}
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spef $corner]
  }
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $spef_pins $name] || [dict get $spef_pins $name] ne $pins} {
      est::estimate_parasitic_net [get_nets $name]
      incr changed
    }
  }
  step "timing $mode with [file tail [dict get $spef slow]] and [file tail [dict get $spef fast]], $changed changed nets estimated"
}

# Record and print the worst setup and hold of the mode at both corners.
proc measure {when} {
  global timing_mode results
  foreach corner {slow fast} {
    set setup [worst_path_slack max $corner]
    set hold [worst_path_slack min $corner]
    if {$setup eq "none" || $hold eq "none"} {
      fail "$timing_mode at the $corner corner has no constrained path"
    }
    dict set results $when $timing_mode $corner [list $setup $hold]
    puts [format "slack %-6s %-7s %-4s setup %8s  hold %8s" $when $timing_mode $corner $setup $hold]
  }
}

# Hold endpoints that still miss, with the instance pins apart from ports.
proc hold_misses {} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict keys $ends]
}

# Repair hold in the current mode. repair_timing can leave a few endpoints in
# every round (RSZ-0064), and a delay cell before each of them mends them. A
# delay cell that takes the endpoint's setup margin comes out again.
proc repair_hold {} {
  repair_timing -hold -setup_margin $::setup_margin_ns -hold_margin $::hold_margin_ns -max_buffer_percent 20
  return [mend_hold]
}

# Put a delay cell before each endpoint that still misses hold, and return
# the cells kept.
proc mend_hold {} {
  global hold_delay_cell delay_cells setup_margin_ns
  set kept {}
  for {set round 1} {$round <= 3} {incr round} {
    set misses [hold_misses]
    if {[llength $misses] == 0} break
    set added {}
    foreach name $misses {
      if {[string first / $name] < 0} {
        puts "hold at port $name is left to the port budget"
        continue
      }
      incr delay_cells
      set cell [insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $name] \
        -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells]
      lappend added [list [get_full_name $cell] $name]
    }
    if {[llength $added] == 0} break
    set removed 0
    foreach pair $added {
      lassign $pair cell name
      set slack [get_property [get_pins $name] slack_max]
      if {[string is double -strict $slack] && $slack < $setup_margin_ns && [take_out $cell]} {
        incr removed
      } else {
        lappend kept $cell
      }
    }
    puts "mend round $round: [llength $misses] endpoints missing hold, [expr {[llength $added] - $removed}] delay cells kept"
  }
  return $kept
}

# Take out the test-mode hold cells whose output lacks functional setup
# margin, a round at a time, because a removal moves the worst paths. The
# functional mode must be loaded.
proc remove_setup_takers {names} {
  set removed 0
  set kept_at_ports [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    set takers {}
    foreach name $names {
      if {[$::block findInst $name] eq "NULL" || [dict exists $kept_at_ports $name]} continue
      set slack [get_property [output_pin $name] slack_max]
      if {[string is double -strict $slack] && $slack < $::setup_margin_ns} {
        lappend takers $name
      }
    }
    puts "round $round: [llength $takers] test-mode hold cells below the functional setup margin"
    if {[llength $takers] == 0} break
    foreach name $takers {
      if {[take_out $name]} {
        incr removed
      } else {
        dict set kept_at_ports $name 1
      }
    }
  }
  puts "test-mode hold cells checked [llength $names], removed $removed, kept at ports [dict size $kept_at_ports]"
  return $removed
}

# Take a buffer or delay cell out, moving its loads to its input net.
# remove_buffers merges the two nets instead, and the incremental global
# router stops on such a merge when it holds the kept net as a local one
# (GRT-0013). A cell that drives a port stays.
proc take_out {name} {
  set inst [$::block findInst $name]
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "$name is not connected as a buffer"
  }
  if {[$output getBTermCount] > 0} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [get_nets [$input getName]]
  return 1
}

# Output pin of a buffer or delay cell, for its worst slack.
proc output_pin {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  fail "$name has no output pin"
}

# names of the cells that are not in a set of cell states
proc new_cells {states} {
  set names {}
  foreach inst [$::block getInsts] {
    if {![dict exists $states [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Legalize the cells that are new or changed since a set of cell states.
# Every other placed cell is locked meanwhile, so the routed cells stay. The
# moving cells keep a site free on each side: a cell that abutted a routed
# one took the access points of its pins, and the router stopped with
# DRT-1231 again on every attempt.
proc legalize {states} {
  set locked {}
  set moving {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $name
    }
  }
  if {[llength $moving] > 0} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    fail "detailed_placement: $message"
  }
  sta::redirect_string_begin
  set failed [catch {check_placement -verbose} message]
  puts [sta::redirect_string_end]
  if {$failed} {
    fail "check_placement: $message"
  }
}

# Destroy the wires of the nets whose pins changed or moved since a set of
# net pins and cell states, so that they are routed again.
proc unroute_changed {pins states} {
  set nets [dict create]
  dict for {name net_pins} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $net_pins} {
      dict set nets $name 1
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $states $name] && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Route in detail with the arguments of the detailed-routing stage. The
# router can stop with DRT-1231 on pins of nets that the edits did not touch
# (run 19: 19 pins over five attempts, new ones each time, when only their
# wires were destroyed). On that error every signal wire is destroyed, and a
# fresh process routes the database again from its global routes. Routing
# again only the nets of the named cells and of their neighbours within 5 um
# was tried on run 26's database: every attempt named new pins, and the
# router's violation count grew by about 30,700 an attempt.
proc route_detail {} {
  global route_arguments build_dir input_odb
  step "detailed routing"
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    step "detailed routing done, [drt::detailed_route_num_drvs] violations"
    return
  }
  if {[file tail $input_odb] eq "11_eco_reroute.odb" || [string first DRT-1231 $message] < 0} {
    fail "detailed_route: $message"
  }
  set pins [llength [regexp -all -inline {Pin \S+ does not have access point} $log]]
  set destroyed 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "DRT-1231 on $pins pins: $destroyed nets to be routed again from their global routes"
  write_db $build_dir/11_eco_reroute.odb
  exit 3
}

proc count_antennas {} {
  sta::redirect_string_begin
  set failed [catch {check_antennas} violations]
  puts [sta::redirect_string_end]
  if {$failed || ![string is integer -strict $violations]} {
    fail "check_antennas: $violations"
  }
  return $violations
}

if {!$route_phase} {
  # Take the fill out ahead of the first parasitics estimate. The new cells and
  # diodes need its sites, and it goes back once routing ends, since it holds
  # nothing but the rails.
  remove_fillers

  # figures before the edits
  set spef [corner_spefs $before_spef]
  set spef_pins [net_pins]
  set results [dict create]
  foreach mode $modes {
    time_mode $mode
    measure before
  }
  set category [$block findMarkerCategory DRC]
  set router_before [expr {$category eq "NULL" ? "none" : [$category getMarkerCount]}]
  set antennas_before [count_antennas]

  set cells_before [cell_states]
  set pins_before [net_pins]

  # Start the incremental global router ahead of the edits. It counts the
  # routed wires as blockages, so no layer adjustment is set.
  set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
  if {![grt::have_routes]} {
    fail "the database holds no global routes"
  }
  step "starting the incremental global router"
  global_route -start_incremental

  # Split the long clock wires into register clock pins whose slew at the
  # slow corner is over the typical corner's limit of 150 ps. A repeater goes
  # halfway between the pin and its driver. The latches at the chain ends sit
  # apart from the rest of their port clock's tree (run 35: 162 ps at
  # scan_lockup_tail_0 at the typical corner).
  set clock_repeaters 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $clock_pin_slew_ns} continue
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver [[[$load findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      fail "clock pin [get_full_name $pin] has no driver"
    }
    incr clock_repeaters
    set cell [insert_buffer -buffer_cell $clock_repeater -load_pins $pin \
      -buffer_name eco_clock_$clock_repeaters -net_name eco_clock_net_$clock_repeaters]
    set repeater [$block findInst [get_full_name $cell]]
    lassign [centre $load] load_x load_y
    lassign [centre [$driver getInst]] driver_x driver_y
    set dbu [$block getDbUnitsPerMicron]
    $repeater setLocation [expr {round(($load_x + $driver_x) * $dbu / 2)}] [expr {round(($load_y + $driver_y) * $dbu / 2)}]
    $repeater setPlacementStatus PLACED
    puts [format "clock repeater %s for %s at %.0f ps" [$repeater getName] [get_full_name $pin] [expr {$slew * 1000}]]
  }
  if {$clock_repeaters > 0} {
    time_mode $timing_mode
  }

  # Repair hold in the test modes, with the mode still loaded first.
  set delay_cells 0
  set test_states [cell_states]
  foreach mode [lreverse [lrange $modes 1 end]] {
    if {$timing_mode ne $mode} {
      time_mode $mode
    }
    step "repairing hold in $mode"
    repair_hold
    measure repaired
  }
  set test_cells [new_cells $test_states]

  # remove the test-mode hold cells that take functional setup margin
  time_mode func
  if {[remove_setup_takers $test_cells] > 0} {
    time_mode func
  }

  # Repair slew and capacitance first. The routed wires left weak drivers on
  # long nets (run 19: an sg13g2_o21ai_1 into 0.22 pF, 3.3 ns of slew), which
  # no stage after global routing repaired.
  source flow/macro_crossings.tcl
  if {[drive_macro_crossings $macro_crossing_buffer] > 0} {
    time_mode func
  }
  # The margins cover the spread between this stage's extraction and
  # sign-off's at the slow corner (run 35: capture SRAM pins at 74.6 fF
  # against 64 and 0.66 ns against 0.595 after this repair).
  step "repairing slew and capacitance in func"
  repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
  measure design

  # The scan input gates drive their chain heads only in the test modes, and
  # func holds their output constant, so their load is repaired in shift (run
  # 26: u_scan_in_gate outputs at 405 and 503 fF against 300).
  time_mode [lindex $modes 1]
  step "repairing slew and capacitance in [lindex $modes 1]"
  repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
  time_mode func

  # Repair functional setup, then hold at both corners.
  step "repairing setup in func"
  keep_clock_path 1
  # Buffer removal merges nets, and run 33's incremental global router
  # stopped on one such merge (GRT-0013, a net not in its structures).
  repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -max_passes 100 -skip_buffer_removal
  keep_clock_path 0

  # Take out rebuffer chains and buffer their nets again. The merged nets
  # are estimated from their placement when the mode is timed again.
  step "removing rebuffer chains"
  source flow/buffer_chains.tcl
  if {[remove_buffer_chains 4] > 0} {
    time_mode func
    repair_design -slew_margin $design_margin_pct -cap_margin $design_margin_pct
  }

  # Delay the clock of each register that still misses setup, where the
  # paths that it launches and its hold and removal can take the delay. The
  # FFT lanes' ripple subtractors have no faster cells, and the lane gate's
  # tree clocks them about 0.66 ns before the SRAM data registers that
  # launch into them (run 35: -0.156 ns at u_fft.g_lane[1].u_lane.diff_i[15]).
  # A register on a port path keeps its clock, since its pin timing and port
  # skew count from it.
  step "delaying the clocks of registers that miss setup"
  set late_registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[get_property [get_property $path startpoint] is_port]} continue
    lappend late_registers [get_full_name [get_property $path endpoint]]
  }
  set skew_cells 0
  foreach end_name $late_registers {
    set inst_name [file dirname $end_name]
    set clock_pin [get_pins -quiet $inst_name/CLK]
    set output [get_pins -quiet $inst_name/Q]
    if {[llength $clock_pin] != 1 || [llength $output] != 1} continue
    set hold_pins [get_pins -quiet [list $end_name $inst_name/RESET_B]]
    set added 0
    set room none
    while {$added < 4} {
      set slack [get_property [get_pins $end_name] slack_max]
      if {$slack >= $setup_margin_ns} break
      set room [get_property $output slack_max]
      if {![string is double -strict $room]} {
        set room 1e9
      }
      foreach pin $hold_pins {
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold]} {
          set room [expr {min($room, $hold - $hold_margin_ns + $setup_margin_ns)}]
        }
      }
      set master ""
      foreach size $skew_cells_by_delay {
        if {$room >= $setup_margin_ns + [lindex $size 1]} {
          set master [lindex $size 0]
          break
        }
      }
      if {$master eq ""} break
      incr skew_cells
      incr added
      insert_buffer -buffer_cell $master -load_pins [get_pins $inst_name/CLK] \
        -buffer_name eco_skew_$skew_cells -net_name eco_skew_net_$skew_cells
    }
    puts [format "clock delay %d cells at %s, setup slack %.3f ns, room %s ns" $added $inst_name \
      [get_property [get_pins $end_name] slack_max] $room]
  }
  measure skewed

  # Repair setup again around the moved clock edges.
  if {$skew_cells > 0} {
    step "repairing setup in func after the clock delays"
    keep_clock_path 1
    repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -max_passes 100 -skip_buffer_removal
    keep_clock_path 0
    measure skewed
  }

  step "repairing hold in func"
  repair_hold
  measure repaired

  # Mend the test-mode hold misses that the removal left. repair_timing puts
  # its cells on shared nets (run 23: the nco_clear fanout tree), and a delay
  # cell at a missing endpoint delays its functional paths too (run 25: 47 of
  # 291 such cells cost functional setup and came out). Each delay cell goes
  # on the input pin of the hold path nearest the endpoint whose functional
  # setup slack can take it, so it delays only the paths through that pin.
  # A pin whose setup slack cannot take the full delay cell takes a shorter
  # one (run 35: u_control.state[0] and u_replay.point[6] kept missing, since
  # no pin on their hold paths had the slack for sg13g2_dlygate4sd3_1). A
  # round adds one cell per endpoint, so a miss of several cells needs as
  # many rounds (run 35: three rounds left step_pending[0] 1.15 ns short).
  set mend_cells {}
  set test_mode [lindex $modes 1]
  for {set round 1} {$round <= $mend_rounds} {incr round} {
    time_mode $test_mode
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
      set end [get_full_name [get_property $path endpoint]]
      if {[string first / $end] < 0} continue
      # The path's points start at the launching register's output or at
      # the input port, so every input pin of a cell on it is a candidate,
      # the first gate's too. That pin is often the only one off the
      # setup-critical logic (run 35: u_control.enabled into state[0]
      # through _235181_/A1, 5.1 ns of func slack, where every later pin
      # had 0.48 to 0.75 ns).
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N}} continue
        set pins [linsert $pins 0 [get_full_name $pin]]
      }
      dict set candidates $end $pins
    }
    measure mended
    puts "path mend round $round: [dict size $candidates] endpoints missing hold in $test_mode"
    if {[dict size $candidates] == 0} break

    time_mode func
    set chosen [dict create]
    set unplaced 0
    dict for {end pins} $candidates {
      set found 0
      foreach size $mend_delay_cells {
        lassign $size master delay
        foreach pin [concat [list $end] $pins] {
          set slack [get_property [get_pins $pin] slack_max]
          if {![string is double -strict $slack] || $slack >= $setup_margin_ns + $delay} {
            dict set chosen $pin $master
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {!$found} {
        incr unplaced
        puts "no pin with setup slack for a hold cell on the path to $end: [llength $pins] input pins"
      }
    }
    dict for {pin master} $chosen {
      incr delay_cells
      set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
        -buffer_name eco_path_hold_$delay_cells -net_name eco_path_hold_net_$delay_cells]
      lappend mend_cells [get_full_name $cell]
    }
    puts "path mend round $round: [dict size $chosen] delay cells, $unplaced endpoints with no pin that has the setup slack"
    if {[dict size $chosen] == 0} break
  }
  foreach mode [lrange $modes 1 end] {
    time_mode $mode
    measure mended
  }
  time_mode func
  if {[remove_setup_takers $mend_cells] > 0} {
    time_mode func
  }
  measure mended

  # count the edits
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "cells added $added, removed $removed, resized $resized"

  # legalize and route the changed nets globally
  step "legalizing new and resized cells"
  legalize $cells_before
  set unrouted [unroute_changed $pins_before $cells_before]
  step "routing $unrouted changed nets globally"
  global_route -end_incremental -allow_congestion -congestion_iterations 10

  # hand the edits to the routing process
  write_db $build_dir/11_eco_edits.odb
  set state [open $build_dir/11_eco_state.tcl w]
  foreach name {results antennas_before router_before added removed resized} {
    puts $state [list set $name [set $name]]
  }
  close $state
  foreach route_input {11_eco_edits.odb 11_eco_reroute.odb} {
    step "routing $route_input in a new process"
    set failed [catch {exec env ECO_ROUTE_INPUT=$build_dir/$route_input openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr} message options]
    if {!$failed} {
      step "done"
      exit
    }
    set code [lindex [dict get $options -errorcode] 2]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 3} {
      fail "routing of $route_input: $message"
    }
  }
  fail "routing of the edits stopped twice"
}

# routing process
source $build_dir/11_eco_state.tcl

# Repair antennas on the routed wires, and route the nets of diodes that
# legalization moved globally again. A round that changed nothing keeps the
# routing it read. The ratio margin of 20 follows run 35, whose rounds at 10
# left one net at 224 against sign-off's 200.
set route_arguments [list -output_drc $build_dir/11_eco_drc.rpt \
  -verbose 1 -drc_report_iter_step 10 -droute_end_iter 9]
set first_round 0
if {$added + $removed + $resized == 0 && $antennas_before == 0} {
  step "no cell changed and no antenna violation: routing kept"
  set first_round [expr {$antenna_rounds + 1}]
}
for {set round $first_round} {$round <= $antenna_rounds} {incr round} {
  if {$round > 0} {
    set violations [count_antennas]
    puts "antenna round $round: $violations violating nets"
    if {$violations == 0} break
  }
  set states [cell_states]
  set pins [net_pins]
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 20 -allow_congestion
  global_route -start_incremental
  legalize $states
  set unrouted [unroute_changed $pins $states]
  step "antenna round $round: $unrouted nets routed again"
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  global_connect
  route_detail
}

# fill the rows again
filler_placement $fill_cells
global_connect
sta::redirect_string_begin
set placement_failed [catch {check_placement -verbose} placement_error]
puts [sta::redirect_string_end]
if {$placement_failed} {
  fail "check_placement: $placement_error"
}

# results
set antennas_after [count_antennas]
if {$first_round > $antenna_rounds} {
  set router_after $router_before
} else {
  set router_after [drt::detailed_route_num_drvs]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
if {$unrouted > 0} {
  fail "$unrouted nets are not routed"
}
write_db $build_dir/11_eco.odb

# routed timing after the ECO, from the written database
step "extracting the routed ECO"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/11_eco.spef
set spef [corner_spefs $build_dir/11_eco.spef]
set spef_pins [net_pins]
foreach mode $modes {
  time_mode $mode
  measure after
}

# summary
puts "eco summary"
foreach mode $modes {
  foreach corner {slow fast} {
    lassign [dict get $results before $mode $corner] setup_before hold_before
    lassign [dict get $results after $mode $corner] setup_after hold_after
    puts [format "  %-7s %-4s setup %8s -> %8s  hold %8s -> %8s" $mode $corner $setup_before $setup_after $hold_before $hold_after]
  }
}
puts "  cells added $added, removed $removed, resized $resized"
puts "  antenna violations $antennas_before -> $antennas_after"
puts "  router violations $router_before -> $router_after"
step "done"

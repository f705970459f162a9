# Clock tree balancing
# The tree builder hangs every clock gate and SRAM clock pin on a leaf of
# its group's tree, like a register, so the registers behind a gate come up
# to 1.3 ns late. Each gate is moved up its group's tree to the latest net
# that is not later than it needs, and delay buffers in front of it make up
# the rest, so that its registers clock at the mean of the registers behind
# the group's select. Where a gate's registers are late even from the
# select's own net, the select's other loads are delayed to them instead.
# Each SRAM is set an advance ahead of its group. The groups of each clock
# are then delayed at their roots to the latest group.

# clock arrival measurement from the sign-off tool's SDC helpers
source /opt/signoff/sdc.tcl

# arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival_at {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [get_full_name $pin]] vertices] 0]
  set times [dict values [::clock_arrival::at_vertex $vertex rise 1]]
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[lindex [dict values [lindex $times 0]] 0] * 1e9}]
}

# cell output that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Walk up the tree from a clock pin through buffers, and return the nets
# passed, nearest first, with the arrival at each.
proc tree_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    lappend path [list $net [clock_arrival_at [get_pins [iterm_name $driver]]]]
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# Label every sink below an origin cell (a gate, a mux or a pad) with it,
# following the tree down through buffers.
proc label_sinks {origin net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      label_sinks $origin [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      # falling-edge registers count towards their select's mean, so
      # that the ADC input registers of both edges straddle the domain mean
      label_sinks $origin [[$inst findITerm Y] getNet]
    } else {
      dict set ::register_origin [string map {\\ ""} [$inst getName]] $origin
    }
  }
}

proc label_origins {} {
  set ::register_origin [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_slgcp_1" && ![regexp {u_stagger_[a-z0-9_]+\.u_select$} [$inst getName]]} continue
    set output [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    set net [[$inst findITerm $output] getNet]
    if {$net ne "NULL"} {
      label_sinks [string map {\\ ""} [$inst getName]] $net
    }
  }
}

# mean register latency behind each origin cell
proc origin_latencies {} {
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst_name [get_full_name [$pin instance]]
      if {![dict exists $::register_origin $inst_name]} continue
      set master [get_property [get_cells $inst_name] ref_name]
      if {[string match RM_* $master] || [string match sg13g2_dlygate* $master]} continue
      dict lappend sums [dict get $::register_origin $inst_name] [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
  }
  set means [dict create]
  dict for {origin times} $sums {
    dict set means $origin [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  return $means
}

# Move a clock pin to the tree net above it whose arrival is nearest to the
# one wanted. With early set, take the latest net that is at most half a
# step later than wanted, or the earliest if none is, and leave the rest of
# the delay to buffers.
proc rehang {iterm wanted {early 0}} {
  set best ""
  foreach step [tree_path $iterm] {
    lassign $step net arrival
    if {$arrival eq ""} continue

    # Skip a net that already drives the Liberty fanout limit. In run 21 the
    # ADC group's select took ten gates beside its two tree buffers.
    if {$net ne [$iterm getNet] && [llength [$net getITerms]] > $::clock_tree_fanout} continue
    if {$best eq ""} {
      set best $step
    } elseif {$early} {
      set best_arrival [lindex $best 1]
      set limit [expr {$wanted + $::clock_balance_step_ns / 2}]
      if {($arrival <= $limit && ($best_arrival > $limit || $arrival > $best_arrival))
          || ($arrival > $limit && $best_arrival > $limit && $arrival < $best_arrival)} {
        set best $step
      }
    } elseif {abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best $step
    }
  }
  if {$best eq "" || [lindex $best 0] eq [$iterm getNet]} {
    return 0
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  return 1
}

# Put buffers in front of a clock pin until its arrival is within one step
# of the one wanted. The first buffer gives the delay of each.
proc add_clock_delay {pins} {
  set name "clock_delay_[incr ::clock_delay_count]"
  insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $pins -buffer_name $name -net_name ${name}_net

  # insert_buffer puts a number after both names, so the new buffer is found
  # through its net, whose name keeps the count apart from that number.
  set nets [get_nets -quiet ${name}_net*]
  if {[llength $nets] != 1} {
    fail "clock balance: expected one net ${name}_net* after insert_buffer, found [llength $nets]"
  }
  set driver [get_pins -of_objects $nets -filter "direction==output"]
  set name [get_full_name [get_cells -of_objects $driver]]

  # Stand the first buffer of a chain at the cell that feeds it. insert_buffer
  # puts it at the loads, so the select or tree buffer above drove a long stub
  # to it (up to 1.2 mm from a select in the first trial), which slowed the
  # whole group. The later buffers of the chain stay at the loads, so that the
  # gate or SRAM behind them sees a short wire.
  set buffer [[ord::get_db_block] findInst $name]
  set feed [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$feed ne "NULL" && ![string match clock_delay_* [[$feed getInst] getName]]} {
    lassign [centre [$feed getInst]] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  return [get_pins $name/A]
}

proc delay_pin {iterm wanted} {
  set pin [get_pins [iterm_name $iterm]]
  set before [clock_arrival_at $pin]
  if {$before >= $wanted - $::clock_balance_step_ns} {
    return 0
  }
  add_clock_delay $pin
  set after [clock_arrival_at $pin]
  if {$after eq ""} {
    puts "clock balance: no arrival at [get_full_name $pin] after a delay buffer"
    return 1
  }
  set each [expr {max(0.02, $after - $before)}]
  set count [expr {min(16, int(round(($wanted - $before) / $each)))}]
  for {set added 1} {$added < $count} {incr added} {
    add_clock_delay $pin
  }
  return $count
}
set ::clock_delay_count 0

sta::set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the root cell and register mean of every group tree
label_origins
# Every select of one domain is levelled in func, the port clocks' with
# their domain's groups and the ADC input registers' with the rest of the
# ADC domain, since sign-off holds pin registers to their clock's mean.
set groups [dict create]
set means [origin_latencies]
dict for {origin entry} $means {
  if {[regexp {u_stagger_(?:g[0-9]+|port)_([a-z]+)\.u_select$} $origin -> domain]} {
    dict lappend groups $domain $origin
    puts [format "group %s mean latency %.3f ns over %d registers" $origin {*}$entry]
  }
}

# Gates and SRAM clock pins, each against the mean of its own group. The
# moves come first and the delay buffers after one new estimate, because the
# resizer stops on parasitics that predate a move. A gate's own delay falls
# once a buffer sharpens its clock edge, so every round measures it anew.
proc balance_pins {round} {
  global block clock_balance_step_ns sram_clock_advance_ns
  set moved 0
  set delayed 0
  estimate_parasitics -placement
  set means [origin_latencies]
  set late_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set inst_name [string map {\\ ""} [$inst getName]]
    if {![dict exists $::register_origin $inst_name]} continue
    set origin [dict get $::register_origin $inst_name]
    if {![dict exists $means $origin]} continue
    set group_mean [lindex [dict get $means $origin] 0]
    if {$master eq "sg13g2_slgcp_1" && [dict exists $means $inst_name]} {
      set clock_pin [$inst findITerm CLK]
      set arrival [clock_arrival_at [get_pins [iterm_name $clock_pin]]]
      set wanted [expr {$group_mean - ([lindex [dict get $means $inst_name] 0] - $arrival)}]
      if {$arrival > $wanted + $clock_balance_step_ns / 2} {
        incr moved [rehang $clock_pin $wanted 1]
      } elseif {$arrival < $wanted - $clock_balance_step_ns} {
        lappend late_pins $clock_pin $wanted
      }
    } elseif {[string match RM_* $master]} {
      foreach pin_name {A_CLK B_CLK} {
        set clock_pin [$inst findITerm $pin_name]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set pin_origin [string map {\\ ""} [[[net_driver [lindex [lindex [tree_path $clock_pin] end] 0]] getInst] getName]]
        if {![dict exists $means $pin_origin]} continue
        set wanted [expr {[lindex [dict get $means $pin_origin] 0] - $sram_clock_advance_ns}]
        if {[clock_arrival_at [get_pins [iterm_name $clock_pin]]] < $wanted - $clock_balance_step_ns} {
          lappend late_pins $clock_pin $wanted
        } else {
          incr moved [rehang $clock_pin $wanted]
        }
      }
    }
  }
  estimate_parasitics -placement
  foreach {clock_pin wanted} $late_pins {
    incr delayed [delay_pin $clock_pin $wanted]
  }
  puts "clock balance round $round: $moved pins moved, $delayed delay buffers"
}

foreach round {1 2 3} {
  balance_pins $round
}

# Where a gate's registers are still more than a step late, the gate moves
# to its select's own net, and the select's other loads are delayed to the
# latest such gate.
proc late_gates {} {
  set means [origin_latencies]
  set late_gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![dict exists $means $inst_name]} continue
    set origin [dict get $::register_origin $inst_name]
    if {![dict exists $means $origin]} continue
    set late [expr {[lindex [dict get $means $inst_name] 0] - [lindex [dict get $means $origin] 0]}]
    if {$late > $::clock_balance_step_ns} {
      dict set late_gates $inst $late
    }
  }
  return $late_gates
}

estimate_parasitics -placement
set moved 0
dict for {inst late} [late_gates] {
  incr moved [rehang [$inst findITerm CLK] -1.0e9 1]
}
estimate_parasitics -placement
set targets [dict create]
dict for {inst late} [late_gates] {
  set origin [dict get $::register_origin [string map {\\ ""} [$inst getName]]]
  if {![dict exists $targets $origin] || $late > [dict get $targets $origin]} {
    dict set targets $origin $late
  }
}
dict for {origin late} $targets {
  set select [$block findInst $origin]
  set output [expr {[[$select getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
  set direct {}
  foreach iterm [[[$select findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" || [string match RM_* $master]} continue
    lappend direct [get_pins [iterm_name $iterm]]
  }
  if {[llength $direct] == 0} continue
  set probe [lindex $direct 0]
  set start [clock_arrival_at $probe]
  set added 0
  while {$late - ([clock_arrival_at $probe] - $start) > $clock_balance_step_ns / 2 && $added < 16} {
    set direct [add_clock_delay $direct]
    incr added
  }
  puts [format "select %s: %d delay buffers for gates %.3f ns late" $origin $added $late]
}
if {$moved > 0 || [dict size $targets] > 0} {
  foreach round {4 5} {
    balance_pins $round
  }
}

# Delay the early groups at their roots until each is within one buffer's
# delay of the latest group.
estimate_parasitics -placement
set means [origin_latencies]
# A port clock carries only the chain latches, and is delayed to its
# domain's groups but never sets their level.
dict for {domain members} $groups {
  set latest 0.0
  foreach group $members {
    if {[string match *u_stagger_port_* $group]} continue
    set latest [expr {max($latest, [lindex [dict get $means $group] 0])}]
  }
  foreach group $members {
    set late [expr {$latest - [lindex [dict get $means $group] 0]}]
    set added 0
    while {$late > $clock_balance_step_ns / 2 && $added < 24} {
      add_clock_delay [get_pins -of_objects [get_nets -of_objects [get_pins $group/X]] -filter "direction==input"]
      incr added
      estimate_parasitics -placement
      set late [expr {$latest - [lindex [dict get [origin_latencies] $group] 0]}]
    }
    puts [format "group %s: %d delay buffers, %.3f ns before the latest %s group" $group $added $late $domain]
  }
}

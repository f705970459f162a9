# Scan group balance

# Two chains go in each group, so equal chains need equal groups, which whole
# units cannot give. Core flip-flops therefore move from one group clock net
# to another. Every core group clock is clk_core through one mux in func
# mode, so function and func timing stay the same, and only the shift
# stagger of the moved flip-flops changes. A link whose capturing flip-flop
# clocks in a later group than its launching one needs hold delay for each
# step between them, and that delay lands on func paths too. The moves are
# chosen by group_assign.py to leave as few such steps as it can find.
# ADC and host flip-flops, synchronizer stages, the reset controllers, the
# pulse synchronizer and flip-flops behind a clock gate, inverter or delay
# cell never move.

# group root nets
set root_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_stagger_g([0-9])_core\.u_select$} [$inst getName] -> prefix group]} {
    dict set root_nets $group [[$inst findITerm X] getNet]
  }
}
if {[dict size $root_nets] != $scan_group_count} {
  fail "found [dict size $root_nets] core stagger groups, expected $scan_group_count"
}

# Walk every group tree to its clocked pins: flip-flops, SRAM clocks and
# latches. A flip-flop may move when it sits on a core tree with no gate,
# inverter or delay cell in front of it.
# An SRAM pin register stays with its SRAM's group, since the SRAM's own
# input hold and its short read path leave no room for a step.
proc beside_sram {inst} {
  foreach pin_name {D Q} {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set sinks_file $build_dir/group_assign_sinks.txt
set sinks [open $sinks_file w]
puts $sinks "# instance pin group movable"
set counts [lrepeat $scan_group_count 0]
set movable_count 0
set inst_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)u_stagger_g([0-9])_([a-z]+)\.u_select$} [$inst getName] -> prefix group domain]} continue
  set pending [list [[$inst findITerm X] getNet] 0]
  while {[llength $pending] > 0} {
    lassign $pending net gated
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set name [$load getName]
      set master_name [[$load getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      set pass [clock_pass_pins $master_name]
      if {[llength $pass] == 2 && $pin_name eq [lindex $pass 0]} {
        lappend pending [[$load findITerm [lindex $pass 1]] getNet] [expr {$gated || ![regexp {^sg13g2_(buf|clkbuf)_} $master_name]}]
        continue
      }
      set can_move 0
      if {[regexp {^sg13g2_sdf} $master_name] && $pin_name eq "CLK"} {
        lset counts $group [expr {[lindex $counts $group] + 1}]
        set d_net [[$load findITerm D] getNet]
        if {$domain eq "core" && !$gated && ![regexp {sync_stage|u_reset_|_pulse\.} $name]
            && !($d_net ne "NULL" && [string match {*sync_stage*} [$d_net getName]])
            && ![beside_sram $load]} {
          set can_move 1
          incr movable_count
        }
      }
      set plain_name [string map {\\ {}} $name]
      dict set inst_of $plain_name $load
      puts $sinks "$plain_name $pin_name $group $can_move"
    }
  }
}
close $sinks
set total [::tcl::mathop::+ {*}$counts]
puts "group sizes before balance: $counts, $movable_count movable"

# choose the moves
set netlist_file $build_dir/group_assign.v
set moves_file $build_dir/group_assign_moves.txt
write_verilog $netlist_file
if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
  set python $::env(PYTHON_EXE)
} else {
  set python python3
}
if {[catch {exec $python flow/group_assign.py $netlist_file $sinks_file $moves_file >@ stdout 2>@ stderr} message]} {
  fail "group_assign.py: $message"
}

# reconnect the moved flip-flops to their new group's root net
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    return [lindex $parts 1]
  }
  return [lindex $parts 0]
}
set moves {}
set moves_in [open $moves_file r]
while {[gets $moves_in line] >= 0} {
  if {[string match "#*" $line]} {
    puts "group assign summary: [string range $line 2 end]"
    continue
  }
  if {[llength $line] != 3} {
    fail "unparsed line in $moves_file: $line"
  }
  lassign $line name from to
  if {![dict exists $inst_of $name]} {
    fail "group assign names $name, which is on no group tree"
  }
  set inst [dict get $inst_of $name]
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne [dict get $root_nets $from]} {
    fail "$name is not on the group $from root net"
  }
  $clock_pin disconnect
  $clock_pin connect [dict get $root_nets $to]
  lset counts $from [expr {[lindex $counts $from] - 1}]
  lset counts $to [expr {[lindex $counts $to] + 1}]
  lappend moves [list $from $to [unit_of [$inst getName]]]
}
close $moves_in
puts "group sizes after balance: $counts"

# moved flip-flops by unit
set move_counts [dict create]
foreach move $moves {
  dict incr move_counts [join $move " "]
}
set move_report [open $build_dir/group_balance.txt w]
puts $move_report "# from to unit flip-flops"
dict for {key count} [lsort -stride 2 -dictionary $move_counts] {
  puts $move_report "$key $count"
  puts "moved $key $count"
}
close $move_report

# Scan group balance

# Two chains go in each group, so equal chains need equal groups, which whole
# units cannot give. Core flip-flops at the boundary between two neighbouring
# groups therefore move from one group clock net to the other. Every core group
# clock is clk_core through one mux in func mode, so function and func timing
# stay the same. Only the shift stagger of the moved flip-flops changes.
# ADC and host flip-flops, synchronizer stages, the reset controllers, the
# pulse synchronizer and flip-flops behind a clock gate, inverter or delay cell
# never move.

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

# scan flip-flops by group and the movable ones
set group_of_flop [dict create]
set movable [dict create]
set counts [lrepeat $scan_group_count 0]
dict for {name entry} [clock_groups $block] {
  lassign $entry group domain tree gated
  set inst [$block findInst $name]
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
  dict set group_of_flop $name $group
  lset counts $group [expr {[lindex $counts $group] + 1}]
  if {$domain ne "core" || $gated || [regexp {sync_stage|u_reset_|_pulse\.} $name]} continue
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL" && [string match {*sync_stage*} [$d_net getName]]} continue
  dict lappend movable $group $inst
}
# late launch flip-flops
# These control flip-flops drive only the derotator. From group 0 their
# paths to u_derotator.step ran three stagger steps forward and missed
# test-mode hold in run 27 (-0.566 ns at slow), with 0.16 to 0.56 ns of
# functional setup slack at their outputs and too little at the endpoints
# for a delay cell. On the last group's clock the three steps fall on their
# own inputs instead, which have room for hold cells.
set late_launch {u_core\.u_control\.(nco_clear|fine_set|coarse_set)\$}
set last_group [expr {$scan_group_count - 1}]
set hung 0
foreach name [dict keys $group_of_flop] {
  if {![regexp $late_launch $name] || [dict get $group_of_flop $name] == $last_group} continue
  lassign [dict get [clock_groups $block] $name] from domain tree gated
  if {$domain ne "core" || $gated} {
    fail "late launch flip-flop $name is in the $domain domain or behind a clock gate"
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [dict get $root_nets $last_group]
  dict set group_of_flop $name $last_group
  lset counts $from [expr {[lindex $counts $from] - 1}]
  lset counts $last_group [expr {[lindex $counts $last_group] + 1}]
  if {[dict exists $movable $from]} {
    dict set movable $from [lsearch -all -inline -not -exact [dict get $movable $from] $inst]
  }
  incr hung
  puts "late launch flip-flop $name hung on group $last_group"
}
if {$hung != 3} {
  fail "expected 3 late launch flip-flops, hung $hung"
}

set total [::tcl::mathop::+ {*}$counts]
puts "group sizes before balance: $counts"

proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
    return [lindex $parts 1]
  }
  return [lindex $parts 0]
}

# Walk the boundaries from group 0 to group 3, and at each one move the
# difference to the cumulative share, taking the movable flip-flops of the
# giving group that lie nearest to any flip-flop of the receiving group.
set moves {}
for {set boundary 0} {$boundary < $scan_group_count - 1} {incr boundary} {
  set below [::tcl::mathop::+ {*}[lrange $counts 0 $boundary]]
  set surplus [expr {$below - round($total * ($boundary + 1) / double($scan_group_count))}]
  if {$surplus == 0} continue
  if {$surplus > 0} {
    set from $boundary
    set to [expr {$boundary + 1}]
  } else {
    set from [expr {$boundary + 1}]
    set to $boundary
  }
  set wanted [expr {abs($surplus)}]

  # receiving group's flip-flops on a 20 um grid
  set occupied [dict create]
  dict for {name group} $group_of_flop {
    if {$group != $to} continue
    lassign [centre [$block findInst $name]] x y
    dict set occupied [expr {int($x / 20.0)}],[expr {int($y / 20.0)}] 1
  }
  set cells {}
  foreach key [dict keys $occupied] {
    lappend cells {*}[split $key ,]
  }

  # rank the giving group's movable flip-flops by distance to that grid
  set ranked {}
  foreach inst [dict get $movable $from] {
    lassign [centre $inst] x y
    set column [expr {int($x / 20.0)}]
    set row [expr {int($y / 20.0)}]
    set nearest 1.0e9
    foreach {cell_column cell_row} $cells {
      set distance [expr {abs($cell_column - $column) + abs($cell_row - $row)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend ranked [list $nearest $inst]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {[llength $ranked] < $wanted} {
    fail "group $from has [llength $ranked] movable flip-flops, $wanted must move to group $to"
  }

  # reconnect their clock pins to the receiving group's root net
  foreach item [lrange $ranked 0 [expr {$wanted - 1}]] {
    set inst [lindex $item 1]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [dict get $root_nets $to]
    dict set group_of_flop [$inst getName] $to
    lappend moves [list $from $to [unit_of [$inst getName]]]
  }
  dict set movable $from [lrange [lmap item $ranked {lindex $item 1}] $wanted end]
  lset counts $from [expr {[lindex $counts $from] - $wanted}]
  lset counts $to [expr {[lindex $counts $to] + $wanted}]
  puts "moved $wanted core flip-flops from group $from to group $to"
}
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

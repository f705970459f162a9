# Scan group clock windows
set corner slow
if {[info exists ::env(STAGGER_CORNER)]} {
  set corner $::env(STAGGER_CORNER)
}
if {$corner ni {slow fast}} {
  puts "STAGGER CHECK ERROR: unknown corner $corner"
  exit 2
}
set liberty_corner $corner
source flow/load.tcl

set odb_file $build_dir/final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set spef_file [file rootname $odb_file].spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef_file $::env(CHECK_SPEF)
}
set chain_file $build_dir/scan_chains.txt
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
}
set self_test [expr {[info exists ::env(STAGGER_SELF_TEST)] && $::env(STAGGER_SELF_TEST)}]
set report_file ""
if {[info exists ::env(STAGGER_REPORT)]} {
  set report_file $::env(STAGGER_REPORT)
}
set share_limit 30.0

set check_title "STAGGER CHECK"
source scripts/check_report.tcl
if {$report_file ne ""} {
  open_report $report_file
}
require_files [list $odb_file $spef_file $chain_file]
say "stagger check, shift mode, $corner corner"
say "database $odb_file"
say "parasitics $spef_file"
read_db $odb_file
set block [ord::get_db_block]

# find the stagger selects
set selects {}
foreach inst [$block getInsts] {
  if {[regexp {u_stagger_g([0-9]+)_([a-z]+)\.u_select$} [$inst getName] -> group domain]} {
    lappend selects [list $group $domain $inst]
  }
}
set selects [lsort -integer -index 0 $selects]
set groups [lsort -unique -integer [lmap select $selects {lindex $select 0}]]
if {[llength $groups] != $scan_group_count} {
  abort "found stagger groups {$groups}, expected $scan_group_count"
}

# The self-test joins each select's delayed input to its undelayed one, so
# that every group clocks without its stagger.
if {$self_test} {
  say "self-test: every stagger select takes the undelayed clock on A1"
  foreach select $selects {
    set inst [lindex $select 2]
    set undelayed [[$inst findITerm A0] getNet]
    set delayed [$inst findITerm A1]
    $delayed disconnect
    $delayed connect $undelayed
  }
}

# Walk each group's clock tree from its select output. Buffers, inverters,
# delay cells, muxes and clock gates pass the clock on, and an inverter
# turns the sinks behind it to the falling edge of the clock pad.
set sinks [dict create]
set strange {}
set visited [dict create]
foreach select $selects {
  lassign $select group domain inst
  set queue [list [list [[$inst findITerm X] getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind ""
      set next $parity
      if {[regexp {^sg13g2_sdfrbpq} $master] && $pin eq "CLK"} {
        set kind scan
      } elseif {[regexp {^sg13g2_dllrq} $master] && $pin eq "GATE_N"} {
        set kind lockup
      } elseif {[regexp {^sg13g2_dfrbp} $master] && $pin eq "CLK"} {
        set kind flop
      } elseif {[regexp {^RM_IHPSG13} $master] && [regexp {^[AB]_CLK$} $pin]} {
        set kind sram
      } elseif {[regexp {^sg13g2_antenna} $master]} {
        continue
      } elseif {[regexp {^sg13g2_slgcp} $master] && $pin eq "CLK"} {
        set kind gate
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ([regexp {^sg13g2_mux2} $master] && $pin in {A0 A1})} {
        set kind pass
      } elseif {[regexp {^sg13g2_inv} $master]} {
        set kind pass
        set next [expr {1 - $parity}]
      } else {
        lappend strange "[$load getName]/$pin ($master)"
        continue
      }
      if {$kind in {pass gate}} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
          }
        }
      }
      if {$kind ne "pass"} {
        set key "[$load getName]/$pin"
        if {[dict exists $sinks $key]} {
          lappend strange "$key reached from two selects"
        }
        dict set sinks $key [list $kind $group $domain [expr {$parity ? "fall" : "rise"}]]
      }
    }
  }
}
result [expr {[llength $strange] == 0}] walk "clock trees hold only buffers, inverters, delay cells, muxes, clock gates and clock pins ([llength $strange] other loads)"
foreach load [lrange $strange 0 19] {
  say "  $load"
}

# every scan flop on exactly one group tree
set scan_total 0
set missing {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq} [[$inst getMaster] getName]]} {
    incr scan_total
    if {![dict exists $sinks "[$inst getName]/CLK"]} {
      lappend missing [$inst getName]
    }
  }
}
if {$scan_total == 0} {
  abort "no scan flop (sg13g2_sdfrbpq) in the database"
}
result [expr {[llength $missing] == 0}] walk "every one of $scan_total scan flops is clocked from a stagger select ([llength $missing] not)"
foreach name [lrange $missing 0 19] {
  say "  $name"
}

# The chain list must give each flop the group of its tree. It writes
# names without the escapes that the database keeps.
set chain_group [dict create]
set channel [open $chain_file]
set group ""
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+\d+\s+(\d+)\s} $line -> group]} continue
  if {[regexp {^\s+flop\s+(\S+)} $line -> name]} {
    dict set chain_group $name $group
  }
}
close $channel
set disagree 0
dict for {key sink} $sinks {
  lassign $sink kind group
  if {$kind ne "scan"} continue
  set name [string map {\\ ""} [string range $key 0 end-4]]
  if {![dict exists $chain_group $name] || [dict get $chain_group $name] != $group} {
    incr disagree
  }
}
result [expr {$disagree == 0 && [dict size $chain_group] == $scan_total}] walk "chain list gives [dict size $chain_group] flops, each in the group of its clock tree ($disagree differ)"

# shift mode timing with the routed parasitics
set ::env(TIMING_MODE) shift
source flow/mode.tcl
read_spef $spef_file
report_worst_slack -max

# A trial step replaces the delay of every stagger delay cell, to show the
# step at which the windows would come apart.
if {[info exists ::env(STAGGER_STEP_NS)]} {
  set trial_step $::env(STAGGER_STEP_NS)
  set delay_cells [get_cells -hierarchical *u_stagger_g*.g_delay*]
  say "trial: every stagger delay cell set to $trial_step ns ([llength $delay_cells] cells)"
  foreach cell $delay_cells {
    set name [get_full_name $cell]
    sta::set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/X] $trial_step
  }
}

# Clock arrival of the rising pad edge at every clock pin reached, early
# and late. The SDC's derates apply, so a window runs from the earliest
# arrival with the early derate to the latest with the late one, as the
# sign-off timer sees the trees.
set arrival [dict create]
set early_arrival [dict create]
set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"] -filter "name == CLK"]
set pins [concat $pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_dllrq*"] -filter "name == GATE_N"]]
set pins [concat $pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "name == CLK"]]
set pins [concat $pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *_CLK"]]
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $sinks $key]} {
    dict set arrival $key [get_property $pin arrival_max_rise]
    dict set early_arrival $key [get_property $pin arrival_min_rise]
  }
}
set unclocked 0
dict for {key sink} $sinks {
  foreach times [list $arrival $early_arrival] {
    if {![dict exists $times $key] || ![string is double -strict [dict get $times $key]] || abs([dict get $times $key]) > 1e6} {
      incr unclocked
      break
    }
  }
}
result [expr {$unclocked == 0}] walk "every clock pin has a clock arrival ($unclocked without)"
if {$unclocked > 0} {
  abort "clock pins without arrival"
}

# stagger step of each select
set steps {}
say ""
# The flow's trim buffers (stagger_trim_*) may stand between the delay
# cells and A1. The step is taken at the end of the delay cells, ahead of
# them.
say "stagger selects, arrival (rise, late) in ns"
say [format "  %-36s %6s %6s %7s %7s %7s %9s" select stages trims A0 A1 X "per step"]
foreach select $selects {
  lassign $select group domain inst
  set name [$inst getName]
  set stages 0
  set trims 0
  set chain_end [sta::find_pin "$name/A1"]
  set driver [[[$inst findITerm A1] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match stagger_trim_* [[$driver getInst] getName]]} {
    incr trims
    set chain_end [sta::find_pin "[[$driver getInst] getName]/A"]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  while {$driver ne "NULL" && [regexp {^sg13g2_dlygate} [[[$driver getInst] getMaster] getName]]} {
    incr stages
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set times {}
  foreach pin {A0 A1 X} {
    lappend times [get_property [sta::find_pin "$name/$pin"] arrival_max_rise]
  }
  lassign $times a0 a1 x
  set step "-"
  if {$stages > 0} {
    set step [format %.3f [expr {([get_property $chain_end arrival_max_rise] - $a0) / $stages}]]
  }
  say [format "  %-36s %6d %6d %7.3f %7.3f %7.3f %9s" $name $stages $trims $a0 $a1 $x $step]
  if {$stages > 0} {
    lappend steps $step
  }
}

# window of each group and pad edge, from early to late arrivals
proc window {times} {
  set early [lsort -real [lmap pair $times {lindex $pair 0}]]
  set late [lsort -real [lmap pair $times {lindex $pair 1}]]
  return [list [lindex $early 0] [lindex $late end]]
}
set rows [dict create]
set others [dict create]
dict for {key sink} $sinks {
  lassign $sink kind group domain edge
  set time [list [dict get $early_arrival $key] [dict get $arrival $key]]
  if {$kind eq "scan"} {
    dict lappend rows [list $group $edge] $time
    dict lappend rows [list $group $edge $domain] $time
  } else {
    dict lappend others [list $group $kind] $time
  }
}
say ""
say "scan flop clock windows at CLK in ns after the rising clk_core pad edge, from the earliest arrival (early derate) to the latest (late derate)"
say [format "  %-5s %-5s %-5s %6s %7s %8s %8s %7s" group edge tree flops share earliest latest spread]
set windows {}
foreach key [lsort [dict keys $rows]] {
  set times [dict get $rows $key]
  lassign [window $times] earliest latest
  lassign $key group edge domain
  set count [llength $times]
  set share [expr {100.0 * $count / $scan_total}]
  if {$domain eq ""} {
    set domain all
    lappend windows [list $group $edge $count $share $earliest $latest]
  }
  say [format "  %-5s %-5s %-5s %6d %6.1f%% %8.3f %8.3f %7.3f" $group $edge $domain $count $share $earliest $latest [expr {$latest - $earliest}]]
}

# other clock pins, not counted
say ""
say "other clock pins on the group trees, not counted in the shares"
say [format "  %-5s %-7s %6s %8s %8s" group kind pins earliest latest]
foreach key [lsort [dict keys $others]] {
  set times [dict get $others $key]
  lassign [window $times] earliest latest
  lassign $key group kind
  say [format "  %-5s %-7s %6d %8.3f %8.3f" $group $kind [llength $times] $earliest $latest]
}

# gaps between neighbouring windows
set windows [lsort -real -index 4 $windows]
say ""
say "gaps between neighbouring windows in ns (negative: overlap)"
for {set index 1} {$index < [llength $windows]} {incr index} {
  set before [lindex $windows [expr {$index - 1}]]
  set after [lindex $windows $index]
  say [format "  group %s %s to group %s %s: %7.3f" [lindex $before 0] [lindex $before 1] [lindex $after 0] [lindex $after 1] [expr {[lindex $after 4] - [lindex $before 5]}]]
}

# flops clocked inside another group's window
say ""
say "scan flops of each group that clock inside another group's window"
foreach window $windows {
  lassign $window group edge count share earliest latest
  set inside 0
  dict for {key sink} $sinks {
    lassign $sink kind other_group domain other_edge
    if {$kind ne "scan" || ($other_group == $group && $other_edge eq $edge)} continue
    if {[dict get $early_arrival $key] <= $latest && [dict get $arrival $key] >= $earliest} {
      incr inside
    }
  }
  say [format "  group %s %s window %.3f to %.3f: %d flops of other groups" $group $edge $earliest $latest $inside]
}

# overlapping windows clock as one edge
say ""
set cluster [lindex $windows 0]
set clusters {}
foreach window [lrange $windows 1 end] {
  if {[lindex $window 4] <= [lindex $cluster 5]} {
    lset cluster 0 "[lindex $cluster 0],[lindex $window 0]"
    lset cluster 2 [expr {[lindex $cluster 2] + [lindex $window 2]}]
    lset cluster 5 [expr {max([lindex $cluster 5], [lindex $window 5])}]
  } else {
    lappend clusters $cluster
    set cluster $window
  }
}
lappend clusters $cluster
say "edges with overlapping windows merged"
foreach cluster $clusters {
  lassign $cluster members edge count share earliest latest
  say [format "  groups %-8s %s %.3f to %.3f: %d flops, %.1f%%" $members $edge $earliest $latest $count [expr {100.0 * $count / $scan_total}]]
}

# Each further step of delay moves group b away from group a by b - a
# times the change, so the step needed follows from the worst pair.
set needed -1e9
foreach window_a $windows {
  foreach window_b $windows {
    lassign $window_a group_a edge_a count_a share_a earliest_a latest_a
    lassign $window_b group_b edge_b count_b share_b earliest_b latest_b
    if {$edge_a ne "rise" || $edge_b ne "rise" || $group_b <= $group_a} continue
    set needed [expr {max($needed, ($latest_a - $earliest_b) / ($group_b - $group_a))}]
  }
}
if {[llength $steps] > 0} {
  set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  say [format "mean step %.3f ns, windows apart from a step of %.3f ns with these trees" $step [expr {$step + $needed}]]
} else {
  say "no stagger delay cell found, so no step is given"
}

# the requirement: apart windows, at most 30% per edge
say ""
for {set first 0} {$first < [llength $windows]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $windows]} {incr second} {
    lassign [lindex $windows $first] group_a edge_a count_a share_a earliest_a latest_a
    lassign [lindex $windows $second] group_b edge_b count_b share_b earliest_b latest_b
    set overlap [expr {min($latest_a, $latest_b) - max($earliest_a, $earliest_b)}]
    result [expr {$overlap < 0.0}] overlap [format "groups %s %s and %s %s apart (%s %.3f ns)" $group_a $edge_a $group_b $edge_b [expr {$overlap < 0.0 ? "gap" : "overlap"}] [expr {abs($overlap)}]]
  }
}
foreach window $windows {
  lassign $window group edge count share
  result [expr {$share <= $share_limit}] share [format "group %s %s clocks %d of %d scan flops (%.1f%%, limit %.0f%%)" $group $edge $count $scan_total $share $share_limit]
}

# verdict
say ""
if {$self_test} {
  if {"overlap" in $failures && "walk" ni $failures} {
    say "STAGGER SELF-TEST PASS: without the stagger the check fails on overlapping windows ($corner)"
    exit 0
  }
  say "STAGGER SELF-TEST FAIL: the copy without the stagger did not fail on overlapping windows ($corner)"
  exit 1
}
if {[llength $failures] > 0} {
  say "STAGGER CHECK FAIL: [llength $failures] items failed ($corner)"
  exit 1
}
say "STAGGER CHECK PASS ($corner)"
exit 0

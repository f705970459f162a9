# Stagger trim
# The functional balance leaves the core groups level with each other, but in
# the test modes every group clocks through its delay cells and the ADC and
# host trees through the test input of their domain muxes, so the groups do
# not come one step apart and the two trees of group 0 and group 3 do not
# clock together. Buffers in front of a select's delayed input trim each tree
# in the test modes alone. The functional clocks never pass these buffers.
#
# A tree's place is its mean scan flop arrival less the delay cells of its
# select, in delay cells of its corner. The root buffers that level the
# groups at the slow corner shrink more towards the fast corner than the
# wires of the trees do, so no trim can level the trees at both corners. The
# core trees are therefore levelled at the fast corner, whose delay cell of
# 0.26 ns leaves far less room than 0.60 ns. The ADC and host trees are then levelled with the core
# tree of their group at both corners alike, since they share its window.
set trim_buffer $clock_delay_buffer
set trim_limit 24
source /opt/signoff/sdc.tcl

# selects and the scan flops of each tree
proc tree_flop_pins {select} {
  set pins {}
  set queue [list [list [[$select findITerm X] getNet] 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_sdfrbpq} $master]} {
        if {$parity == 0 && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [sta::find_pin "[$load getName]/CLK"]
        }
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp)} $master]} continue
      set next [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $pins
}

# Mean late arrival of a rising clock edge at each corner, in ns. Every
# fourth pin is enough for a mean and keeps each measurement to seconds.
proc corner_means {pins} {
  sta::worst_slack_cmd max
  set sums [dict create slow 0.0 fast 0.0]
  set counts [dict create slow 0 fast 0]
  for {set index 0} {$index < [llength $pins]} {incr index 4} {
    set vertex [lindex [[lindex $pins $index] vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$edge ne "rise" || ![dict exists $sums $corner]} continue
      dict set sums $corner [expr {[dict get $sums $corner] + $time * 1e9}]
      dict incr counts $corner
    }
  }
  set means [dict create]
  foreach corner {slow fast} {
    if {[dict get $counts $corner] == 0} {
      fail "stagger trim: no $corner arrival at [get_full_name [lindex $pins 0]]"
    }
    dict set means $corner [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
  }
  return $means
}

# Weighted place of a tree, in steps of one delay cell, less the delay
# cells of its own select.
proc tree_place {means select weights} {
  set stages [dict get $::select_stages [$select getName]]
  set place 0.0
  dict for {corner weight} $weights {
    set step [dict get $::steps $corner]
    set place [expr {$place + $weight * ([dict get $means $corner] - $stages * $step) / $step}]
  }
  return $place
}

set trees {}
set select_stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_stagger_g([0-9]+)_([a-z]+)\.u_select$} [$inst getName] -> group domain]} {
    set pins [tree_flop_pins $inst]
    if {[llength $pins] == 0} {
      fail "stagger trim: no scan flop behind [$inst getName]"
    }
    lappend trees [list $group $domain $inst $pins]

    # count the delay cells in front of the select
    set stages 0
    set driver [[[$inst findITerm A1] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_dlygate} [[[$driver getInst] getMaster] getName]]} {
      incr stages
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    dict set select_stages [$inst getName] $stages
  }
}
# four core trees, two ADC trees and the host tree
if {[llength $trees] != $scan_group_count + 3} {
  fail "stagger trim: found [llength $trees] group trees, expected [expr {$scan_group_count + 3}]"
}

# step of one delay cell at each corner
set sums [dict create slow 0.0 fast 0.0]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {u_stagger_g[0-9]+_core\.g_delay.*u_delay$} [$inst getName]]} {
    set name [$inst getName]
    set output [corner_means [get_pins $name/X]]
    set input [corner_means [get_pins $name/A]]
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [dict get $output $corner] - [dict get $input $corner]}]
    }
    incr count
  }
}
if {$count == 0} {
  fail "stagger trim: no stagger delay cell found"
}
set steps [dict create]
foreach corner {slow fast} {
  dict set steps $corner [expr {[dict get $sums $corner] / $count}]
}
puts [format "stagger trim: mean step %.3f ns slow, %.3f ns fast, over %d delay cells" [dict get $steps slow] [dict get $steps fast] $count]

# Put buffers in front of a select's delayed input until its tree is
# within half a buffer of a place, or past it for the last group, which has
# no group after it to run into. The tree furthest behind goes first, and
# its first buffer measures what one buffer moves a place. The last group's core tree goes after the others and is taken past
# the latest place that they reached.
set trim_count 0
set trim_each 0.0

# Put a trim buffer in front of a select input pin, and return the new
# buffer's input pin, where the next one goes.
proc add_trim_buffer {input} {
  global trim_buffer
  set name stagger_trim_[incr ::trim_count]
  insert_buffer -buffer_cell $trim_buffer -load_pins $input -buffer_name $name -net_name ${name}_net
  set nets [get_nets -quiet ${name}_net*]
  if {[llength $nets] != 1} {
    fail "stagger trim: expected one net ${name}_net* after insert_buffer, found [llength $nets]"
  }
  return [get_pins [get_full_name [get_cells -of_objects [get_pins -of_objects $nets -filter "direction==output"]]]/A]
}
proc trim_tree {tree target weights} {
  global trim_limit trim_each scan_group_count
  lassign $tree group domain inst pins
  set place [tree_place [corner_means $pins] $inst $weights]
  set input [get_pins [$inst getName]/A1]
  set added 0
  set margin [expr {$group == $scan_group_count - 1 ? 0.0 : 0.5}]
  while {$target - $place > $margin * $trim_each && $added < $trim_limit} {
    set input [add_trim_buffer $input]
    incr added
    set before $place
    set place [tree_place [corner_means $pins] $inst $weights]
    if {$place <= $before} {
      fail "stagger trim: a buffer in front of [$inst getName] did not delay its tree"
    }
    if {$trim_each == 0.0} {
      set trim_each [expr {$place - $before}]
    }
  }
  set means [corner_means $pins]
  puts [format "stagger trim: group %d %-4s %2d buffers, mean %.3f ns slow, %.3f ns fast, place %.3f of %.3f steps" \
    $group $domain $added [dict get $means slow] [dict get $means fast] [tree_place $means $inst $weights] $target]
  return $place
}

# Core trees at the fast corner. The latest place counts the ADC and host
# trees too, because a trim can only delay them.
set fast_only {fast 1.0}
set latest -1e9
foreach tree $trees {
  lassign $tree group domain inst pins
  set means [corner_means $pins]
  puts [format "stagger trim: group %d %-4s %5d flops, mean %.3f ns slow, %.3f ns fast before the trim" \
    $group $domain [llength $pins] [dict get $means slow] [dict get $means fast]]
  set latest [expr {max($latest, [tree_place $means $inst $fast_only])}]
}
set core_trees [dict create]
set behind {}
foreach tree $trees {
  lassign $tree group domain inst pins
  if {$domain eq "core"} {
    lappend behind [list [tree_place [corner_means $pins] $inst $fast_only] $tree]
    dict set core_trees $group $tree
  }
}
set last_group [expr {$scan_group_count - 1}]
set reached $latest
foreach entry [lsort -real -index 0 $behind] {
  if {[lindex $entry 1 0] != $last_group} {
    set reached [expr {max($reached, [trim_tree [lindex $entry 1] $latest $fast_only])}]
  }
}
trim_tree [dict get $core_trees $last_group] $reached $fast_only

# ADC and host trees with the core tree of their group
set both {slow 0.5 fast 0.5}
foreach tree $trees {
  lassign $tree group domain inst pins
  if {$domain eq "core"} continue
  if {![dict exists $core_trees $group]} {
    fail "stagger trim: group $group has no core tree"
  }
  set core [dict get $core_trees $group]
  set target [tree_place [corner_means [lindex $core 3]] [lindex $core 2] $both]
  set place [trim_tree $tree $target $both]
  if {$place - $target > 0.25} {
    puts [format "stagger trim: group %d %s tree stays %.3f steps after the core tree" $group $domain [expr {$place - $target}]]
  }
}

# Port clocks
# Sign-off holds the registers on the test-mode pin paths within 1.2 ns of
# their mean clock arrival, and the ADC input registers that sample on the
# falling edge come about 1.3 ns after those on the rising edge, mostly from
# the clock pad's slower fall. Only the latches on the port clocks can move,
# so each port clock is delayed until its latches reach the middle of the
# other port registers at the slow corner, where the spread is widest.
proc port_register_pins {} {
  set names [dict create]
  foreach port [get_ports {adc_data[*] adc_frame}] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      dict set names [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
  }
  foreach port [get_ports {host_data[*] host_valid host_start gain_freeze spi_miso}] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 10] {
      dict set names [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    foreach clock_pin {CLK GATE GATE_N} {
      set pin [get_pins -quiet $name/$clock_pin]
      if {[llength $pin] == 1} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# slow arrival of the active edge at a clock pin, in ns, midway between
# early and late
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge ne ""} {
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      if {[dict exists $corners slow]} {
        return [expr {[dict get $corners slow] * 1e9}]
      }
    }
  }
  fail "stagger trim: no slow clock arrival at [get_full_name $pin]"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set port_pins [port_register_pins]
set port_selects {}
foreach inst [$block getInsts] {
  if {[regexp {u_stagger_port_[a-z]+\.u_select$} [$inst getName]]} {
    lappend port_selects $inst
  }
}
if {[llength $port_selects] != 3 || [llength $port_pins] == 0} {
  fail "stagger trim: found [llength $port_selects] port clock selects and [llength $port_pins] port registers"
}

# latches behind each port clock select
set latch_pins [dict create]
foreach select $port_selects {
  set pins {}
  set queue [list [[$select findITerm X] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_dl[lh]rq} $master]} {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      } elseif {[regexp {^sg13g2_buf} $master]} {
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
  if {[llength $pins] == 0} {
    fail "stagger trim: no latch behind [$select getName]"
  }
  dict set latch_pins [$select getName] $pins
}

# middle of the port registers that no port clock drives
set latch_names [dict create]
dict for {select pins} $latch_pins {
  foreach pin $pins {
    dict set latch_names [get_full_name $pin] 1
  }
}
set earliest 1e9
set latest -1e9
foreach pin $port_pins {
  if {[dict exists $latch_names [get_full_name $pin]]} continue
  set arrival [slow_arrival $pin]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
if {$latest < $earliest} {
  fail "stagger trim: every port register is a latch on a port clock"
}
set port_target [expr {($earliest + $latest) / 2.0}]
puts [format "stagger trim: %d port registers, others from %.3f to %.3f ns slow, latches aimed at %.3f ns" \
  [llength $port_pins] $earliest $latest $port_target]

# Delay each port clock in front of its select's delayed input until its
# latches are within half a buffer of the middle.
foreach select $port_selects {
  set name [$select getName]
  set pins [dict get $latch_pins $name]
  set input [get_pins $name/A1]
  set mean [mean_arrival $pins]
  set step 0.0
  set added 0
  while {$port_target - $mean > 0.5 * $step && $added < $trim_limit} {
    set input [add_trim_buffer $input]
    incr added
    set before $mean
    set mean [mean_arrival $pins]
    if {$mean <= $before} {
      fail "stagger trim: a buffer in front of $name did not delay its latches"
    }
    set step [expr {$mean - $before}]
  }
  puts [format "stagger trim: %-34s %2d buffers, %d latches at a mean of %.3f ns slow" $name $added [llength $pins] $mean]
}

# Legalize the trim buffers before the hold repair. They crowd the edge row
# of the ADC select, and moved there only after the repair they cost the
# shift hold at the ADC data pins 0.13 ns.
detailed_placement
estimate_parasitics -placement

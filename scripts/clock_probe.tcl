# Clock tree probe
# Reads a clock tree stage database with placement parasitics and reports
# each scan group's clock arrival, the clock cells by master, the fanout of
# every clock net and the worst clock pin slew, for one corner and one mode.
# PROBE_ODB names the database, PROBE_CORNER is slow, typ or fast and
# TIMING_MODE is func or shift. PROBE_SPEF, if set, receives the parasitics.
source flow/settings.tcl
set_thread_count 1
set odb_file $::env(PROBE_ODB)
set corner slow
if {[info exists ::env(PROBE_CORNER)]} {
  set corner $::env(PROBE_CORNER)
}
set timing_mode func
if {[info exists ::env(TIMING_MODE)]} {
  set timing_mode $::env(TIMING_MODE)
}
puts "probe: $odb_file, $timing_mode mode, $corner corner"

proc fail {message} {
  puts "PROBE ERROR: $message"
  exit 1
}

# libraries of the corner
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  typ {
    set libs [string map {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C \
      bist_slow_1p08V_125C bist_typ_1p20V_25C} $slow_libs]
  }
  default {fail "unknown corner $corner"}
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $libs {
  if {![file exists $lib]} {
    fail "no library $lib"
  }
  read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

# constraints of the mode
source $platform_dir/setRC.tcl
sta::redirect_string_begin
set sdc_failed [catch {read_sdc constraints/$timing_mode.sdc} sdc_error]
set sdc_messages [sta::redirect_string_end]
if {$sdc_failed || [regexp -all -line {(not found|no valid objects|matches no)} $sdc_messages] > 0} {
  puts $sdc_messages
  fail "constraints/$timing_mode.sdc did not read cleanly"
}
sta::set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}

# clock cells by master
set clock_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_delay|clock_inverter)} [$inst getName] -> kind]} {
    dict incr clock_cells "$kind [[$inst getMaster] getName]"
  }
}
foreach key [lsort [dict keys $clock_cells]] {
  puts "clock cells $key [dict get $clock_cells $key]"
}

# Walk the clock network from the clock pads through every cell that passes
# a clock, and keep each net's loads and each group select's scan flops.
set pass_pattern {^sg13g2_(buf|inv|dlygate|mux2|slgcp)}
set queue {}
foreach name {clk_core_in clk_adc_in clk_host_in} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no clock pad net $name"
  }
  lappend queue $net
}
set visited [dict create]
set tree_cells [dict create]
set fanouts {}
set clock_pins {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_antenna* $master]} continue
    incr loads
    lappend clock_pins $iterm
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      dict incr tree_cells $master
    }
    if {![regexp $pass_pattern $master]} continue
    if {[string match sg13g2_mux2* $master] && [[$iterm getMTerm] getName] ni {A0 A1}} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  lappend fanouts [list $loads [$net getName]]
}
set total 0
foreach master [lsort [dict keys $tree_cells]] {
  puts "tree cells $master [dict get $tree_cells $master]"
  incr total [dict get $tree_cells $master]
}
puts "tree cells total $total"
set fanouts [lsort -integer -decreasing -index 0 $fanouts]
set over 0
foreach entry $fanouts {
  if {[lindex $entry 0] > $clock_tree_fanout} {
    incr over
  }
}
puts "clock nets [llength $fanouts], largest fanout [lindex $fanouts 0 0] ([lindex $fanouts 0 1]), over $clock_tree_fanout: $over"
foreach entry [lrange $fanouts 0 [expr {min($over, 10) - 1}]] {
  puts "  fanout [lindex $entry 0] [lindex $entry 1]"
}

# worst slew at the clock pins
set slews {}
foreach iterm $clock_pins {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set slow_pins 0
foreach entry $slews {
  if {[lindex $entry 0] > 0.150} {
    incr slow_pins
  }
}
puts [format "clock pins %d, worst slew %.3f ns at %s, over 0.150 ns: %d" [llength $slews] {*}[lindex $slews 0] $slow_pins]
foreach entry [lrange $slews 0 [expr {min($slow_pins, 10) - 1}]] {
  puts [format "  slew %.3f %s" {*}$entry]
}

# scan flop arrival by group, walked from each stagger select
set groups [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {u_stagger_g([0-9]+)_([a-z]+)\.u_select$} [$inst getName] -> group domain]} continue
  set queue [list [list [[$inst findITerm X] getNet] 0 select]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity origin
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_sdfrbpq} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$parity == 0} {
          set time [get_property [sta::find_pin "[$load getName]/CLK"] arrival_max_rise]
          dict lappend groups $group $time
          dict lappend groups "$group $domain" $time
          dict lappend origins "$group $domain $origin" $time
        }
        continue
      }
      if {![regexp $pass_pattern $master]} continue
      if {[string match sg13g2_mux2* $master] && [[$iterm getMTerm] getName] ni {A0 A1}} continue
      set next [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
      set next_origin [expr {[string match sg13g2_slgcp* $master] ? [$load getName] : $origin}]
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next $next_origin]
        }
      }
    }
  }
}
puts "scan flop clock arrival (rise, late) in ns, $timing_mode mode, $corner corner"
puts [format "  %-10s %6s %7s %8s %8s %7s" group flops mean earliest latest spread]
foreach key [lsort [dict keys $groups]] {
  set times [lsort -real [dict get $groups $key]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "  %-10s %6d %7.3f %8.3f %8.3f %7.3f" $key [llength $times] $mean [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# the same by clock gate, largest first
puts "scan flop clock arrival by the clock gate or select above them"
set rows {}
dict for {key times} $origins {
  set times [lsort -real $times]
  lappend rows [list [llength $times] $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row count key mean earliest latest
  puts [format "  %-64s %6d %7.3f %8.3f %8.3f %7.3f" $key $count $mean $earliest $latest [expr {$latest - $earliest}]]
}
exit 0

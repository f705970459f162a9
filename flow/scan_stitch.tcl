# Scan chain stitching by location
source flow/load.tcl
read_db $build_dir/6_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pad_output_net {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  fail "$port has no input pad"
}
set test_mode_net [pad_output_net $block test_mode]

# Clock cells that pass a clock on to the flip-flops behind them, with their
# clock input and output pins.
proc clock_pass_pins {master_name} {
  switch -regexp -- $master_name {
    {^sg13g2_(buf|clkbuf|dlygate4sd[123])_} { return {A X} }
    {^sg13g2_(inv|clkinv)_} { return {A Y} }
    {^sg13g2_slgcp_} { return {CLK GCLK} }
    default { return {} }
  }
}

# Walk each stagger wrapper's clock to its flip-flops. The net at a flip-flop's
# clock pin names its clock tree, and a flip-flop behind a clock gate, an
# inverter or a delay cell is marked gated. The result maps each flip-flop to
# {group domain tree gated}.
proc clock_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {(^|\.)u_stagger_g([0-9])_([a-z]+)\.u_select$} [$inst getName] -> prefix group domain]} continue
    set pending [list [[$inst findITerm X] getNet] 0]
    while {[llength $pending] > 0} {
      lassign $pending net gated
      set pending [lrange $pending 2 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master_name [[$load getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_s?df} $master_name] && $pin_name eq "CLK"} {
          dict set groups [$load getName] [list $group $domain [$net getName] $gated]
          continue
        }
        set pass [clock_pass_pins $master_name]
        if {[llength $pass] == 2 && $pin_name eq [lindex $pass 0]} {
          lappend pending [[$load findITerm [lindex $pass 1]] getNet] [expr {$gated || ![regexp {^sg13g2_(buf|clkbuf)_} $master_name]}]
        }
      }
    }
  }
  return $groups
}

# The legalizer treats partial blockages as hard and then fails on the
# register channels, so drop them once global placement has used them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SRAM data registers beside their pins, then a legal placement
source flow/sram_registers.tcl
puts "SRAM data registers at global placement [distance_summary [register_distances $sram_registers]]"

# Put the registers back at their pins as movable cells, so that the
# legalizer below can fit them among the tie cells.
place_registers_at_pins $block $register_plan PLACED
set_placement_padding -global -left 1 -right 1
detailed_placement
set distances_legal [register_distances $sram_registers]
puts "SRAM data registers after legalization [distance_summary $distances_legal]"

# Fix the data registers where they are, so that later legalization moves the
# cells around them instead.
foreach {name pin_x pin_y} $sram_registers {
  [$block findInst $name] setPlacementStatus FIRM
}

# equal groups at flip-flop level
source flow/group_balance.tcl

set group_of [dict create]
set tree_of [dict create]
set domain_of [dict create]
dict for {name entry} [clock_groups $block] {
  dict set group_of $name [lindex $entry 0]
  dict set domain_of $name [lindex $entry 1]
  dict set tree_of $name [lindex $entry 2]
}

# scan flip-flops by group
set members [dict create]
for {set group 0} {$group < $scan_group_count} {incr group} {
  dict set members $group {}
}
set total 0
set orphans 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $group_of $name]} {
    puts "scan flip-flop $name is clocked by no stagger group"
    incr orphans
    continue
  }
  dict lappend members [dict get $group_of $name] $inst
  incr total
}
if {$orphans > 0} {
  fail "$orphans scan flip-flops are outside every stagger group"
}

# a clock net that an inverter drives clocks its flops on the falling edge
proc falling_tree {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
}

# Order cells in a serpentine over bands of 20 rows, so that each link is short.
proc serpentine {insts} {
  set band_height [expr {20 * 3.78}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {int($y / $band_height)}]
    if {$band % 2} {
      set key [expr {-$x}]
    } else {
      set key $x
    }
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
      if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
      return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
    }}} $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split each group in two halves by position along its wider side, then keep
# every clock tree's flip-flops together inside a chain, so that the chain
# changes tree, and needs a lockup latch, as seldom as possible.
set chains [dict create]
for {set group 0} {$group < $scan_group_count} {incr group} {
  set insts [dict get $members $group]
  set count [llength $insts]
  if {$count < 2} {
    fail "stagger group $group has $count scan flip-flops"
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] $axis] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {($count + 1) / 2}]
  set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  for {set part 0} {$part < 2} {incr part} {
    set by_tree [dict create]
    foreach inst [lindex $parts $part] {
      dict lappend by_tree [dict get $tree_of [$inst getName]] $inst
    }
    # Put the falling-edge trees first, so that no chain ends on a
    # falling-edge register, whose bit would reach its pin after the strobe.
    set falling {}
    set rising {}
    foreach tree [lsort [dict keys $by_tree]] {
      if {[falling_tree $block $tree]} {
        lappend falling $tree
      } else {
        lappend rising $tree
      }
    }
    set ordered {}
    foreach tree [concat $falling $rising] {
      lappend ordered {*}[serpentine [dict get $by_tree $tree]]
    }
    dict set chains [expr {2 * $group + $part}] [list $group $ordered]
  }
}

# chain heads and the scan-out multiplexers in front of the host data pads
proc scan_in_net {block chain} {
  set net [$block findNet "u_core.scan_in\\\[$chain\\\]"]
  if {$net eq "NULL"} {
    fail "no net u_core.scan_in\[$chain\]"
  }
  return $net
}
proc scan_out_pin {block chain test_mode_net} {
  set port_net [[$block findBTerm "host_data\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadOut16mA"} continue
    set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
    set mux [$driver getInst]
    if {![string match {sg13g2_mux2_*} [[$mux getMaster] getName]] || [[$mux findITerm S] getNet] ne $test_mode_net} {
      fail "host_data\[$chain\] is not driven by a scan-out multiplexer on test_mode"
    }
    return [$mux findITerm A1]
  }
  fail "host_data\[$chain\] has no output pad"
}

# a tie cell for each lockup latch's reset
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $lockup_latch]
set latch_count 0

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    fail "could not create net $name"
  }
  return $net
}

proc place_beside {inst x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The chain heads and tails sit in every group, so on their own they would
# put the test-mode pin registers up to four steps apart. A latch on a port
# clock at each end gives the pins one edge near the middle of the stagger.
# It is open while that clock is low, like the lockup latches, so it adds no
# shift cycle. The tail latch is open while the clock is high instead, so
# that the tail's new bit reaches its pin in the first half of the cycle,
# well before the tester strobe at 32 ns. Each domain has its own port
# clock, and a latch takes the one of the flop beside it, so that it adds
# no crossing in func.
set port_nets [dict create]
foreach domain {core adc host} {
  set select [$block findInst u_core.u_stagger_port_$domain.u_select]
  if {$select eq "NULL"} {
    fail "no port clock select u_core.u_stagger_port_$domain.u_select"
  }
  set net [[$select findITerm X] getNet]
  if {$net eq "NULL"} {
    fail "the $domain port clock select drives no net"
  }
  dict set port_nets $domain $net
}
set tail_master [$db findMaster $tail_latch]
# a latch with its reset tied off, beside a cell, on a chain link
proc chain_latch {block name d_net beside clock_net master gate_pin} {
  global tie_high latch_count
  set latch [odb::dbInst_create $block $master $name]
  set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
  set tie_net [new_net $block "${name}_reset"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $d_net
  [$latch findITerm $gate_pin] connect $clock_net
  set q_net [new_net $block "${name}_q"]
  [$latch findITerm Q] connect $q_net
  lassign [centre $beside] x y
  place_beside $latch $x $y
  place_beside $tie $x $y
  incr latch_count
  return $q_net
}

# stitch
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain group length lockups head tail"
set lengths {}
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $entry group ordered
  set previous_net [scan_in_net $block $chain]
  set previous_tree ""
  set lines {}
  set lockups 0

  # Latch the head beside the scan-in gate. A falling-edge head or tail is
  # an ADC input register, one step into the stagger already, and a latch
  # beside it would open on its capturing edge.
  set head [lindex $ordered 0]
  if {![falling_tree $block [dict get $tree_of [$head getName]]]} {
    set head_name scan_lockup_head_$chain
    set head_clock [dict get $port_nets [dict get $domain_of [$head getName]]]
    set previous_net [chain_latch $block $head_name $previous_net [[$previous_net getFirstOutput] getInst] $head_clock $latch_master GATE_N]
    lappend lines "lockup $head_name [string map {\\ {}} [$head_clock getName]]"
    incr lockups
  }
  foreach inst $ordered {
    set tree [dict get $tree_of [$inst getName]]

    # Pass between clock trees through a latch that is open while the
    # launching flop's clock is low, so the next tree cannot race the data.
    # A link into or out of a falling-edge flop already has half a cycle of
    # hold margin, and a latch there would open on the capturing edge.
    if {$previous_tree ne "" && $tree ne $previous_tree && ![falling_tree $block $previous_tree] && ![falling_tree $block $tree]} {
      set latch_name "scan_lockup_${chain}_$lockups"
      set previous_net [chain_latch $block $latch_name $previous_net $previous_inst [$block findNet $previous_tree] $latch_master GATE_N]
      lappend lines "lockup $latch_name [string map {\\ {}} $previous_tree]"
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [new_net $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $q_net
    }
    set edge [expr {[falling_tree $block $tree] ? " falling" : ""}]
    lappend lines "flop [string map {\\ {}} [$inst getName]] [string map {\\ {}} $tree]$edge"
    set previous_net $q_net
    set previous_tree $tree
    set previous_inst $inst
  }

  # Latch the tail beside the tail flop, and join it to the scan-out
  # multiplexer in place of the multiplexer's tie. In func the latch's
  # setup falls on the clock's falling edge, half a cycle after the tail
  # launches, so the latch sits at the flop and the long wire runs from its
  # output, which only the test modes time.
  set mux_pin [scan_out_pin $block $chain $test_mode_net]
  if {![falling_tree $block $previous_tree]} {
    set tail_name scan_lockup_tail_$chain
    set tail_clock [dict get $port_nets [dict get $domain_of [$previous_inst getName]]]
    set previous_net [chain_latch $block $tail_name $previous_net $previous_inst $tail_clock $tail_master GATE]
    lappend lines "lockup $tail_name [string map {\\ {}} [$tail_clock getName]]"
    incr lockups
  }
  set tie_net [$mux_pin getNet]
  $mux_pin disconnect
  $mux_pin connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match {sg13g2_tielo} [[$tie_inst getMaster] getName]]} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength $ordered]
  lappend lengths $length
  puts $report [string map {\\ {}} "chain $chain $group $length $lockups [[scan_in_net $block $chain] getName] [$previous_net getName]"]
  foreach line $lines {
    puts $report "  $line"
  }
  puts [format "chain %d group %d length %d lockups %d" $chain $group $length $lockups]
}
close $report

# supply pins of the new cells
global_connect

# balance and group shares
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan flip-flops %d, chains %d to %d long (spread %.2f%%), lockup latches %d" \
  $total $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latch_count]
for {set group 0} {$group < $scan_group_count} {incr group} {
  puts [format "group %d holds %.1f%% of the scan flip-flops" $group [expr {100.0 * [llength [dict get $members $group]] / $total}]]
}

write_db $build_dir/6_2_scan_stitch.odb

# Floorplan and scan check
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set odb_file $build_dir/7_detail_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "checking $odb_file"

# A miss that signoff/pending lists under the item's own key (a key without
# a colon, such as floorplan-utilization) is reported as open and does not
# fail the check. A row under which nothing fails does.
set open_rows [dict create]
if {[file readable signoff/pending]} {
  set channel [open signoff/pending]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(floorplan-[a-z_]+)\s+(.+)$} $line -> key reason]} {
      dict set open_rows $key $reason
    }
  }
  close $channel
}
set open_count 0

proc result {ok message {item ""}} {
  global failures open_rows open_count
  set key floorplan-$item
  if {$item ne "" && [dict exists $open_rows $key]} {
    if {$ok} {
      puts "PASS $message"
      puts "FAIL nothing fails under the pending row $key: remove the row"
      incr failures
    } else {
      puts "OPEN $message \[pending $key: [dict get $open_rows $key]\]"
      incr open_count
    }
    dict unset open_rows $key
  } elseif {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc covers {outer inner} {
  return [expr {[lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1] && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3]}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline and keep-out from the core
set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set keepout [list [expr {$core_x2 - round($core_width * $keepout_fraction)}] [expr {$core_y2 - round($core_height * $keepout_fraction)}] $core_x2 $core_y2]
result [expr {[lindex $die 2] - [lindex $die 0] == [lindex $die 3] - [lindex $die 1]}] "die is square"
result [expr {$core_width == $core_height}] "core is square"

# utilization: standard cells without fill and macros, over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A placed database is projected to its routed area with the growth that
# run 21 measured from placement to the routed database (1.316 to 1.527 mm2
# of standard cells, clock trees, hold, ECO cells and SRAM diodes included).
# A database with a built tree (clkbuf_ cells) is taken as it is.
set routed_growth [expr {1.527 / 1.316}]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set routed_growth 1.0
    break
  }
}
set usable_area [expr {double($core_width) * $core_height - double([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1])}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $usable_area}]
set projected [expr {100.0 * ($cell_area * $routed_growth + $macro_area) / $usable_area}]
set target [expr {100.0 * $target_utilization}]
puts [format "utilization %.1f%% placed, %.1f%% projected to the routed database (growth %.3f), target %.0f%%" $placed $projected $routed_growth $target]
result [expr {abs($projected - $target) <= 3.0}] [format "projected utilization %.1f%% within 3 points of %.0f%%" $projected $target] utilization

# keep-out: no cells, no macros, no supply or signal wiring below TopMetal1
set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    incr intruders
  }
}
result [expr {$intruders == 0}] "keep-out holds no cell or macro ($intruders found)"
set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0 && [covers [box_of [$blockage getBBox]] $keepout]} {
    set hard_blockage 1
  }
}
result $hard_blockage "keep-out has a placement blockage"
foreach layer_name $keepout_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name && [covers [box_of [$obstruction getBBox]] $keepout]} {
      set blocked 1
    }
  }
  result $blocked "keep-out has a routing blockage on $layer_name"
}
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set layer_name [[[$shape getBlockVia] getBottomLayer] getName]
      } else {
        set layer_name [[$shape getTechLayer] getName]
      }
      if {[lsearch $keepout_layers $layer_name] >= 0 && [overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} {
        incr supply_shapes
      }
    }
  }
}
result [expr {$supply_shapes == 0}] "keep-out holds no supply shape below TopMetal1 ($supply_shapes found)"
# Each routed shape is read through the wire's path iterator, which gives
# its layer (for a via, the layer that the path reaches it on).
set signal_wires 0
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$path_shape cget -layer]
      if {[lsearch $keepout_layers [$layer getName]] >= 0 && [overlaps [box_of $shape] $keepout]} {
        incr signal_wires
      }
    }
  }
}
result [expr {$signal_wires == 0}] "keep-out holds no signal wire below TopMetal1 ($signal_wires found)"

# pad sides from the pad table
proc side_of {block inst} {
  set box [$inst getBBox]
  set die [$block getDieArea]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match {sg13g2_IOPad*} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set pad_table [dict create west {adc_frame gain_freeze} \
  north {clk_core clk_adc clk_host rst_n spi_sck spi_csn spi_mosi scan_en test_mode spi_miso} \
  east {host_valid host_start host_stop}]
for {set bit 0} {$bit < 12} {incr bit} {
  dict lappend pad_table west "adc_data\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict lappend pad_table east "host_data\[$bit\]"
}
set misplaced {}
set in_span {}
dict for {side ports} $pad_table {
  foreach port $ports {
    set pad [pad_of_port $block $port]
    if {$pad eq "" || [side_of $block $pad] ne $side} {
      lappend misplaced $port
      continue
    }
    set box [$pad getBBox]
    if {($side eq "north" && [$box xMax] > [lindex $keepout 0]) || ($side eq "east" && [$box yMax] > [lindex $keepout 1])} {
      lappend in_span $port
    }
  }
}
result [expr {[llength $misplaced] == 0}] "signal pads on their sides ([llength $misplaced] misplaced: $misplaced)"
result [expr {[llength $in_span] == 0}] "north and east signal pads clear the keep-out span ([llength $in_span] inside: $in_span)"
set supply_table [dict create \
  sg13g2_IOPadVdd {west 1 north 1 east 1 south 2} \
  sg13g2_IOPadVss {west 1 north 1 east 1 south 2} \
  sg13g2_IOPadIOVdd {west 0 north 1 east 2 south 1} \
  sg13g2_IOPadIOVss {west 0 north 1 east 2 south 1}]
dict for {master expected} $supply_table {
  set counts [dict create west 0 north 0 east 0 south 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict incr counts [side_of $block $inst]
    }
  }
  result [expr {$counts eq $expected}] "$master pads per side $counts, expected $expected"
}

# macros: count, orientation, grid
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  incr macros
  set orient [$inst getOrient]
  result [expr {$orient eq "R0" || $orient eq "MX"}] "[$inst getName] orientation $orient is R0 or MX"
  set grid [expr {round($manufacturing_grid_um * $dbu)}]
  result [expr {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0}] "[$inst getName] on the manufacturing grid"
}
result [expr {$macros == 9}] "nine macros ($macros found)"

# Trace each chain from its head through scan data pins and lockup latches.
set stagger_group [dict create]
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)u_stagger_g([0-9])[^.]*\.u_select$} [$inst getName] -> prefix group]} continue
  set pending [list [[$inst findITerm X] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "CLK" && [regexp {^sg13g2_s?df} $master_name]} {
        dict set stagger_group [$load getName] $group
      } elseif {$pin_name eq "A" && [regexp {^sg13g2_(buf|clkbuf|dlygate4sd[123])_} $master_name]} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {$pin_name eq "A" && [regexp {^sg13g2_(inv|clkinv)_} $master_name]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {$pin_name eq "CLK" && [regexp {^sg13g2_slgcp_} $master_name]} {
        lappend pending [[$load findITerm GCLK] getNet]
      }
    }
  }
}
# Loads of a chain link, through the buffers and delay cells that repair adds.
proc link_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set visited [dict create]
set chain_failures 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [$block findNet "u_core.scan_in\\\[$chain\\\]"]
  set length 0
  set groups {}
  set reached_out 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach iterm [link_loads $net] {
      set load [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      set master_name [[$load getMaster] getName]
      if {$pin_name eq "SCD"} {
        incr length
        dict incr visited [$load getName]
        if {[dict exists $stagger_group [$load getName]]} {
          lappend groups [dict get $stagger_group [$load getName]]
        } else {
          lappend groups none
        }
        set next [[$load findITerm Q] getNet]
      } elseif {$pin_name eq "D" && $master_name in [list $lockup_latch $tail_latch]} {
        set next [[$load findITerm Q] getNet]
      } elseif {$pin_name eq "A1" && [string match {sg13g2_mux2_*} $master_name] && [string match {*u_scan_out_mux*} [$load getName]]} {
        set reached_out 1
      }
    }
    if {$reached_out} break
    set net $next
  }
  set chain_groups [lsort -unique $groups]
  puts "chain $chain: $length scan flip-flops, groups $chain_groups"
  if {!$reached_out || [llength $chain_groups] != 1 || $chain_groups eq "none"} {
    incr chain_failures
  }
  lappend lengths $length
}
result [expr {$chain_failures == 0}] "$scan_chain_count chains run from scan_in to a scan-out multiplexer, each inside one group"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result [expr {$spread <= 2.0}] [format "chain lengths %d to %d within 2%% (%.2f%%)" $shortest $longest $spread]
set twice 0
dict for {name count} $visited {
  if {$count > 1} {
    incr twice
  }
}
result [expr {[dict size $visited] == $scan_flops && $twice == 0}] "every one of $scan_flops scan flip-flops on exactly one chain ([dict size $visited] reached, $twice twice)"
set shares [dict create]
dict for {name group} $stagger_group {
  if {[regexp {^sg13g2_sdf} [[[$block findInst $name] getMaster] getName]]} {
    dict incr shares $group
  }
}
foreach group [lsort [dict keys $shares]] {
  set share [expr {100.0 * [dict get $shares $group] / max($scan_flops, 1)}]
  result [expr {$share <= 30.0}] [format "group %s clocks %.1f%% of the scan flip-flops, at most 30%%" $group $share]
}
set first_stage_scan 0
foreach inst [$block getInsts] {
  if {[string match {*sync_stage1*} [$inst getName]] && [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr first_stage_scan
  }
}
result [expr {$first_stage_scan == 0}] "no synchronizer first stage is a scan flip-flop"

# routing layers
result [expr {$min_routing_layer eq "Metal1" && $max_routing_layer eq "TopMetal2"}] "routing layers $min_routing_layer to $max_routing_layer"
set top_layer [$tech findLayer $max_routing_layer]
result [expr {$top_layer ne "NULL" && [$top_layer getRoutingLevel] == [$tech getRoutingLayerCount]}] "$max_routing_layer is the highest routing layer of the kit"

dict for {key reason} $open_rows {
  puts "FAIL the pending row $key names no item of this check"
  incr failures
}
if {$failures > 0} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
if {$open_count > 0} {
  puts "check_floorplan: all checks passed but $open_count open in signoff/pending"
  exit 0
}
puts "check_floorplan: all checks passed"

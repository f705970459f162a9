# Global placement
source flow/load.tcl
read_db $build_dir/5_scan_replace.odb
set block [ord::get_db_block]
source flow/timing.tcl

# every supply pin on its supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are not on a supply net"
}

# macros legal, and they and the pads stay where the floorplan put them
source flow/macro_check.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [[$inst getMaster] isPad]} {
    if {![$inst isFixed]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Fix the SRAM data registers at their pins before placement, so that the
# placer sees their wires as they will be.
set dbu [$block getDbUnitsPerMicron]
source flow/sram_registers.tcl
place_registers_at_pins $block $register_plan FIRM
puts "SRAM data registers fixed at their pins [distance_summary [register_distances $sram_registers]]"

# Global routing adjustments by layer, which the routability mode reads too.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# place
# Keep no resizer change during placement: its repair of 40,000 cells ran
# for more than 12 minutes. The placer still weights the critical nets from
# a virtual repair, and the repair stage after scan stitching buffers and
# sizes for real.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
source flow/clock_entry.tcl
keep_clock_path 1
global_placement -density 0.60 -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -pad_left 1 -pad_right 1
keep_clock_path 0

write_db $build_dir/6_1_global_place.odb

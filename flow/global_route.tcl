# Global routing
set both_corners 1
source flow/load.tcl
read_db $build_dir/8_5_func_recheck.odb
set block [ord::get_db_block]
source flow/mode.tcl

# Metal1 holds the rails and the cell pins, so signal wires start on Metal2.
# The router's congestion passes are bounded, and what overflow is left goes
# to the detailed router and is reported.
set global_route_passes 10
set_routing_layers -signal Metal2-$max_routing_layer -clock Metal2-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15

# Leave Metal5 and the top metals unreduced. Over an SRAM only TopMetal1
# runs north to south, and with 15% taken from it the router sent nets
# between neighbouring bands round the column (run 18 probe: 1,238 um of
# guides for 110 um between pins, 12 gcells of overflow, -5.23 ns). Without
# the reduction they cross on TopMetal1 (no overflow, -2.71 ns).
set_global_routing_layer_adjustment Metal5-$max_routing_layer 0.0

# Place a diode beside every SRAM input and beside every gate that an SRAM
# output drives. The SRAM abstracts carry no antenna values, so the router's
# antenna check cannot see the gate area behind their pins.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  global block dbu diode_master diodes
  set diode [odb::dbInst_create $block $diode_master antenna_macro_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  incr diodes
}
set dbu [$block getDbUnitsPerMicron]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    if {[$iterm isInputSignal]} {
      lassign [centre $macro] macro_x macro_y
      set pin [$iterm getBBox]
      set x [expr {[$pin xMin] / double($dbu)}]
      if {[$pin yMin] / double($dbu) > $macro_y} {
        set y [expr {[[$macro getBBox] yMax] / double($dbu) + $macro_halo_um + 1.0}]
      } else {
        set y [expr {[[$macro getBBox] yMin] / double($dbu) - $macro_halo_um - 5.0}]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || [[[$load getInst] getMaster] getType] eq "BLOCK"} continue
        lassign [centre [$load getInst]] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna diodes at the SRAMs $diodes"
detailed_placement
global_connect

pin_access
proc route_all {report} {
  global_route -congestion_report_file $report -congestion_iterations $::global_route_passes \
    -allow_congestion -verbose
}
route_all $build_dir/9_global_route_congestion_first.rpt

# timing with routed wires
estimate_parasitics -global_routing
report_corners "after global routing"

# Repair slew and capacitance with the routed wires. Nets that cross between
# the FFT and the equalizer SRAMs route up to 1.5 mm (0.24 pF on an
# sg13g2_a221oi_1, 4.1 ns, run 14 probe), which the placement estimate did not
# show.
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_buf_1}]
set_placement_padding -global -left 1 -right 1
source flow/macro_crossings.tcl
drive_macro_crossings $macro_crossing_buffer
repair_design
detailed_placement

# Route the new and moved cells by a second full pass. The incremental router
# did not end in 20 minutes on 85 repair buffers in run 16, while a full pass
# takes about 4.
route_all $build_dir/9_global_route_congestion_repair.rpt
estimate_parasitics -global_routing -spef_file $build_dir/9_global_route.spef
report_corners "after repair, routed again"

# Repair setup and hold against the routed parasitics, read back from a SPEF
# so that the resizer estimates only its own new nets and reroutes nothing.
# With the routed parasitics held live, setup repair made no progress past its
# first pass in 8 minutes (run 16). A third full pass then routes the changes.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_global_route_$corner.spef
}
report_corners "routed parasitics read back"
keep_clock_path 1
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -max_passes 500
keep_clock_path 0
report_corners "after setup repair"

# Take out the rebuffer chains that setup repair strung, and buffer their
# nets again for slew on estimated wires.
source flow/buffer_chains.tcl
if {[remove_buffer_chains 4] > 0} {
  estimate_parasitics -placement
  repair_design
  report_corners "rebuffer chains removed, placement estimate"
}
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5
detailed_placement
route_all $build_dir/9_global_route_congestion.rpt
estimate_parasitics -global_routing
report_corners "after timing repair, routed again"

# Repair the antennas that the global routes break, with a margin for the
# longer detailed routes. The repair reroutes, and without leave to end
# congested it stopped run 23 on 61 gcells of overflow (GRT-0232) that the
# detailed router can still resolve.
repair_antennas $antenna_diode -iterations 3 -ratio_margin 20 -allow_congestion
global_connect

# worst setup endpoints with the routed wires
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
write_db $build_dir/9_global_route.odb

# Flow settings

# kit and platform
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set build_dir $::env(FLOW_DIR)
}

# synthesis
set core_period_ns 7.30
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# physical views
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]

# floorplan targets
# The outline was fixed at RTL freeze from run 21's routed cell area.
set core_side_um 1995.84
set target_utilization 0.53
set keepout_fraction 0.20
set scan_flop_growth [expr {63.5 / 49.0}]
set repair_growth 1.20
set clock_tree_buffer sg13g2_buf_8
set clock_tree_fanout 8
set seal_ring_um 70.0
set bond_pad_um 70.0
set pad_depth_um 180.0
set pad_width_um 80.0
set core_ring_um 35.0
set site_width_um 0.48
set row_height_um 3.78
set manufacturing_grid_um 0.005

# macro placement
set macro_channel_um 40.0
set fft_channel_um 300.0
set equalizer_channel_um 420.0
set cap_channel_um 80.0
# clearance from a bank's top edge to a capture memory that overlaps its x range
set cap_gap_um 100.0
set macro_halo_um 10.0
set sram_register_reach_um 100.0

# power grid
set ring_width_um 14.0
set ring_spacing_um 2.0
set ring_core_offset_um 2.0
set pad_strap_layers {TopMetal2}
set rail_width_um 0.44
set top1_strap_width_um 4.4
set top2_strap_width_um 4.4
set strap_pitch_um 75.6
set strap_offset_um 13.6
set sram_strap_width_um 2.0
set sram_strap_pitch_um 12.0
set sram_strap_offset_um 4.0

# routing layers
set min_routing_layer Metal1
set max_routing_layer TopMetal2
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# scan
set scan_chain_count 8
set scan_group_count 4
set lockup_latch sg13g2_dllrq_1
set tail_latch sg13g2_dlhrq_1

# repair
set fanout_leaf_buffer sg13g2_buf_4
set macro_crossing_buffer sg13g2_buf_8
set fanout_trunk_buffer sg13g2_buf_8

# clock trees
# A 150 um cluster takes in the lone flip-flops that a 60 um one left a
# level early on the tree's leaf nets. Wires over 600 um get repeaters,
# which reaches the root wires and none of the leaf nets. The trials are in
# the run record's clock tree probe on run 23's placement.
set clock_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_diameter_um 150
set clock_buffer_distance_um 200
set clock_repeater_distance_um 600
set clock_delay_buffer sg13g2_buf_8
set clock_balance_step_ns 0.08
set sram_clock_advance_ns 0.50

# antennas
set antenna_diode sg13g2_antennanp

set antenna_rounds 2

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# parasitics by corner
# Sign-off extracts the routed wires with the flow's nominal rules and scales
# the capacitance to each corner's RC: its SPEF of run 26 carries the same
# resistances and capacitances as the flow's, under a C_UNIT of 1.12 pF at
# the slow corner and 0.88 pF at the fast one. The flow's own timing takes
# the same factors, for estimated and extracted wires alike. With nominal
# wires at both corners, run 25's ECO read -0.055 ns where sign-off read
# -0.438 ns on the same routing.
set corner_capacitance_scale {slow 1.12 fast 0.88}

# timing repair
set setup_margin_ns 0.10
set hold_margin_ns 0.08

# analysis
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

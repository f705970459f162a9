# Functional mode constraints

# clocks
create_clock -name clk_core -period 7.30 [get_ports clk_core]
create_clock -name clk_adc -period 25.0 [get_ports clk_adc]
create_clock -name clk_host -period 20.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the trees are built. The pad ports are timed
# against the clock pad's edge, so their delays need no reference pin.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test pins at their functional values, so the domain clock muxes and
# the stagger wrappers pass the functional clocks and the scan muxes are idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# crossings between the three asynchronous clocks
# Every crossing is a synchronizer, a Gray-pointer FIFO or a held handshake,
# so each path is bounded by the core period, not timed for hold.
foreach launch {clk_core clk_adc clk_host} {
  foreach capture {clk_core clk_adc clk_host} {
    if {$launch eq $capture} continue
    set_max_delay 7.30 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# ADC bus, both edges of clk_adc
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock clk_adc -max 5.6 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs
set_input_delay -clock clk_adc -max 5.6 -clock_fall -add_delay $adc_inputs
set_input_delay -clock clk_adc -min 1.0 -clock_fall -add_delay $adc_inputs

# host port, 12 ns clock-to-out at 20 ns
set host_outputs [get_ports {host_data[*] host_valid host_start}]
set_output_delay -clock clk_host -max 8.0 $host_outputs
set_output_delay -clock clk_host -min 0.0 $host_outputs

# SPI data out, registered on clk_host and sampled by the host a half period later
set_output_delay -clock clk_host -max 10.0 [get_ports spi_miso]
set_output_delay -clock clk_host -min 0.0 [get_ports spi_miso]

# gain freeze, registered on clk_core, 10 ns from the core clock pad to its pad
set_output_delay -clock clk_core -max -2.7 [get_ports gain_freeze]
set_output_delay -clock clk_core -min 0.0 [get_ports gain_freeze]

# asynchronous inputs
# The SPI pins, host_stop and rst_n are synchronized on their receiving
# clock, so they get a bound of one core period and no hold check.
set async_inputs [get_ports {spi_sck spi_csn spi_mosi host_stop rst_n}]
set_max_delay 7.30 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

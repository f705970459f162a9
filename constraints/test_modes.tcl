# Scan shift and capture constraints, shared by both test modes

# one clock from the core clock pad reaches every domain
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clock once the trees are built. The tester times every pin
# against the clock pad's edge.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode high so the domain muxes take the core clock pad, the stagger
# wrappers delay each group and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis $scan_enable [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and tester loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# scan data in and out
# The tester drives the scan inputs 10.0 to 17.0 ns after the rising edge,
# while the clock is high. The head latches and the ADC input registers clock
# up to about 8 ns after the pad edge at the slow corner, one step and more
# into the stagger, and a change after that needs no hold delay on the ADC
# data paths that carry the func capture.
set scan_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock clk_core -max 17.0 $scan_inputs
set_input_delay -clock clk_core -min 10.0 $scan_inputs
set scan_outputs [get_ports {host_data[*] host_valid host_start gain_freeze spi_miso}]
set_output_delay -clock clk_core -max 8.0 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs

# The tester holds the SPI and host_stop pins still while the test clock
# runs and changes them only with it stopped, like rst_n. They get a bound
# of one core period and no hold check, because their synchronizers clock
# one step into the stagger, and the hold delay that a change 1.0 ns after
# the edge would need there does not fit the func bound of 7.30 ns.
set tester_inputs [get_ports {spi_sck spi_csn spi_mosi host_stop}]
set_input_delay -clock clk_core 0.0 $tester_inputs
set_max_delay 7.30 -ignore_clock_latency -from $tester_inputs
set_false_path -hold -from $tester_inputs

# In test modes rst_n reaches every flip-flop directly; the tester changes it
# only with the clock stopped, so it gets a bound of one core period.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

name,figure,value
acq_chip-frames,bench_freeze_cycles,18
acq_chip-frames,bench_symbol_cycles,753
acq_chip-frames,cell_area_um2,1.64488e+06
acq_chip-frames,core_area_um2,3.98338e+06
acq_chip-frames,die_area_um2,7.32503e+06
acq_chip-frames,excepted_endpoints,16330
acq_chip-frames,exceptions,12
acq_chip-frames,hold_slack_ns,-1.3228
acq_chip-frames,max_delays_ns,7.3
acq_chip-frames,period_ns,7.3
acq_chip-frames,power_mw,115.525
acq_chip-frames,setup_slack_ns,0
acq_chip-frames,synth_cells,142314
acq_chip-frames,timed_endpoints,79388
acq_chip-frames,wire_length_um,5.19886e+06

name,figure,value
acq_chip-frames,bench_freeze_cycles,18
acq_chip-frames,bench_symbol_cycles,727
acq_chip-frames,cell_area_um2,1.52677e+06
acq_chip-frames,core_area_um2,3.74562e+06
acq_chip-frames,die_area_um2,7.00132e+06
acq_chip-frames,excepted_endpoints,15668
acq_chip-frames,exceptions,10
acq_chip-frames,hold_slack_ns,-0.796006
acq_chip-frames,max_delays_ns,7.3
acq_chip-frames,period_ns,7.3
acq_chip-frames,power_mw,120.918
acq_chip-frames,setup_slack_ns,-4.08079
acq_chip-frames,synth_cells,132691
acq_chip-frames,timed_endpoints,71282
acq_chip-frames,wire_length_um,5.1902e+06

name,figure,value
acq_chip-frames,bench_freeze_cycles,18
acq_chip-frames,bench_symbol_cycles,727
acq_chip-frames,cell_area_um2,1.53337e+06
acq_chip-frames,core_area_um2,3.98338e+06
acq_chip-frames,die_area_um2,7.32503e+06
acq_chip-frames,excepted_endpoints,15674
acq_chip-frames,exceptions,10
acq_chip-frames,hold_slack_ns,-0.566357
acq_chip-frames,max_delays_ns,7.3
acq_chip-frames,period_ns,7.3
acq_chip-frames,power_mw,101.557
acq_chip-frames,setup_slack_ns,0.199426
acq_chip-frames,synth_cells,136890
acq_chip-frames,timed_endpoints,73896
acq_chip-frames,wire_length_um,4.89717e+06

name,figure,value
rockjumper,bench_cycles,69473
rockjumper,bench_readout_beats_per_kcycle,1000
rockjumper,bench_rx_words_lost,0
rockjumper,cell_area_um2,6494.62
rockjumper,core_area_um2,268494
rockjumper,die_area_um2,271376
rockjumper,excepted_endpoints,3020
rockjumper,exceptions,16
rockjumper,hold_slack_ns,0.010806
rockjumper,max_delays_ns,1.7
rockjumper,period_ns,1
rockjumper,power_mw,237.012
rockjumper,setup_slack_ns,0.024872
rockjumper,synth_cells,29392
rockjumper,timed_endpoints,35654
rockjumper,wire_length_um,806174
rockjumper_slice,bench_cycles,69473
rockjumper_slice,bench_readout_beats_per_kcycle,1000
rockjumper_slice,bench_rx_words_lost,0
rockjumper_slice,cell_area_um2,4531.64
rockjumper_slice,core_area_um2,21947
rockjumper_slice,die_area_um2,22737.8
rockjumper_slice,excepted_endpoints,1618
rockjumper_slice,exceptions,12
rockjumper_slice,hold_slack_ns,0.007115
rockjumper_slice,max_delays_ns,2.1
rockjumper_slice,period_ns,1
rockjumper_slice,power_mw,45.5287
rockjumper_slice,setup_slack_ns,0.061752
rockjumper_slice,synth_cells,29053
rockjumper_slice,timed_endpoints,23040
rockjumper_slice,wire_length_um,222499

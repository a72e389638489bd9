name,figure,value
vcat_au4,bench_cycles,23191
vcat_au4,bench_drain_cycles,449
vcat_au4,bench_drain_words,411
vcat_au4,bench_load_cycles,11144
vcat_au4,bench_load_words,2029
vcat_au4,cell_area_um2,341241
vcat_au4,core_area_um2,1.73873e+06
vcat_au4,die_area_um2,1.75304e+06
vcat_au4,excepted_endpoints,960
vcat_au4,exceptions,12
vcat_au4,hold_slack_ns,0.086196
vcat_au4,max_delays_ns,62.57
vcat_au4,period_ns,9.71
vcat_au4,power_mw,4.24315
vcat_au4,setup_slack_ns,1.32194
vcat_au4,synth_cells,15336
vcat_au4,timed_endpoints,17084
vcat_au4,wire_length_um,1.33977e+06
vcat_rx,bench_cycles,23191
vcat_rx,bench_drain_cycles,449
vcat_rx,bench_drain_words,411
vcat_rx,bench_load_cycles,11144
vcat_rx,bench_load_words,2029
vcat_rx,cell_area_um2,956755
vcat_rx,core_area_um2,9.37063e+06
vcat_rx,die_area_um2,9.41172e+06
vcat_rx,excepted_endpoints,19818
vcat_rx,exceptions,8
vcat_rx,hold_slack_ns,0.055496
vcat_rx,load_cycles_per_word,5.49236
vcat_rx,max_delays_ns,62.57
vcat_rx,period_ns,9.71
vcat_rx,power_mw,36.2408
vcat_rx,setup_slack_ns,0.165754
vcat_rx,synth_cells,32139
vcat_rx,timed_endpoints,60692
vcat_rx,wire_length_um,4.44162e+06

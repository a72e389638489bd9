name,figure,value
vcat_au4,bench_cycles,23191
vcat_au4,bench_drain_cycles,398
vcat_au4,bench_drain_words,398
vcat_au4,bench_load_cycles,10995
vcat_au4,bench_load_words,2001
vcat_au4,cell_area_um2,343802
vcat_au4,core_area_um2,1.66875e+06
vcat_au4,die_area_um2,1.68278e+06
vcat_au4,excepted_endpoints,960
vcat_au4,exceptions,16
vcat_au4,hold_slack_ns,0.087474
vcat_au4,max_delays_ns,62.57
vcat_au4,period_ns,9.71
vcat_au4,power_mw,4.33289
vcat_au4,setup_slack_ns,1.45545
vcat_au4,synth_cells,15336
vcat_au4,timed_endpoints,17084
vcat_au4,wire_length_um,1.30808e+06
vcat_au4_eco1,bench_cycles,23191
vcat_au4_eco1,bench_drain_cycles,398
vcat_au4_eco1,bench_drain_words,398
vcat_au4_eco1,bench_load_cycles,10995
vcat_au4_eco1,bench_load_words,2001
vcat_au4_eco1,cell_area_um2,345228
vcat_au4_eco1,core_area_um2,1.66875e+06
vcat_au4_eco1,die_area_um2,1.68278e+06
vcat_au4_eco1,excepted_endpoints,996
vcat_au4_eco1,exceptions,16
vcat_au4_eco1,hold_slack_ns,0.087585
vcat_au4_eco1,max_delays_ns,62.57
vcat_au4_eco1,period_ns,9.71
vcat_au4_eco1,power_mw,4.40688
vcat_au4_eco1,setup_slack_ns,0.966221
vcat_au4_eco1,synth_cells,15442
vcat_au4_eco1,timed_endpoints,17138
vcat_au4_eco1,wire_length_um,1.35826e+06
vcat_au4_eco2,bench_cycles,23191
vcat_au4_eco2,bench_drain_cycles,398
vcat_au4_eco2,bench_drain_words,398
vcat_au4_eco2,bench_load_cycles,10995
vcat_au4_eco2,bench_load_words,2001
vcat_au4_eco2,cell_area_um2,345808
vcat_au4_eco2,core_area_um2,1.66875e+06
vcat_au4_eco2,die_area_um2,1.68278e+06
vcat_au4_eco2,excepted_endpoints,996
vcat_au4_eco2,exceptions,16
vcat_au4_eco2,hold_slack_ns,0.087586
vcat_au4_eco2,max_delays_ns,62.57
vcat_au4_eco2,period_ns,9.71
vcat_au4_eco2,power_mw,4.43173
vcat_au4_eco2,setup_slack_ns,0.915953
vcat_au4_eco2,synth_cells,15380
vcat_au4_eco2,timed_endpoints,17156
vcat_au4_eco2,wire_length_um,1.38821e+06
vcat_au4_eco3,bench_cycles,23191
vcat_au4_eco3,bench_drain_cycles,398
vcat_au4_eco3,bench_drain_words,398
vcat_au4_eco3,bench_load_cycles,10995
vcat_au4_eco3,bench_load_words,2001
vcat_au4_eco3,cell_area_um2,347643
vcat_au4_eco3,core_area_um2,1.66875e+06
vcat_au4_eco3,die_area_um2,1.68278e+06
vcat_au4_eco3,excepted_endpoints,996
vcat_au4_eco3,exceptions,16
vcat_au4_eco3,hold_slack_ns,0.087713
vcat_au4_eco3,max_delays_ns,62.57
vcat_au4_eco3,period_ns,9.71
vcat_au4_eco3,power_mw,4.44882
vcat_au4_eco3,setup_slack_ns,0.908561
vcat_au4_eco3,synth_cells,15361
vcat_au4_eco3,timed_endpoints,17192
vcat_au4_eco3,wire_length_um,1.42628e+06
vcat_au4_eco4,bench_cycles,23254
vcat_au4_eco4,bench_drain_cycles,398
vcat_au4_eco4,bench_drain_words,398
vcat_au4_eco4,bench_load_cycles,10995
vcat_au4_eco4,bench_load_words,2001
vcat_au4_eco4,cell_area_um2,347730
vcat_au4_eco4,core_area_um2,1.66875e+06
vcat_au4_eco4,die_area_um2,1.68278e+06
vcat_au4_eco4,excepted_endpoints,996
vcat_au4_eco4,exceptions,16
vcat_au4_eco4,hold_slack_ns,0.087739
vcat_au4_eco4,max_delays_ns,62.57
vcat_au4_eco4,period_ns,9.71
vcat_au4_eco4,power_mw,4.45235
vcat_au4_eco4,setup_slack_ns,0.90844
vcat_au4_eco4,synth_cells,15387
vcat_au4_eco4,timed_endpoints,17192
vcat_au4_eco4,wire_length_um,1.42958e+06
vcat_au4_g115,bench_cycles,25879
vcat_au4_g115,bench_drain_cycles,368
vcat_au4_g115,bench_drain_words,368
vcat_au4_g115,bench_load_cycles,12272
vcat_au4_g115,bench_load_words,2001
vcat_au4_g115,cell_area_um2,342709
vcat_au4_g115,core_area_um2,1.66875e+06
vcat_au4_g115,die_area_um2,1.68278e+06
vcat_au4_g115,excepted_endpoints,996
vcat_au4_g115,exceptions,16
vcat_au4_g115,hold_slack_ns,0.102414
vcat_au4_g115,load_ns_per_word,53.3565
vcat_au4_g115,max_delays_ns,61.56
vcat_au4_g115,period_ns,8.7
vcat_au4_g115,power_mw,4.5951
vcat_au4_g115,setup_slack_ns,0.212726
vcat_au4_g115,synth_cells,15393
vcat_au4_g115,timed_endpoints,17156
vcat_au4_g115,wire_length_um,1.2775e+06
vcat_au4_g115_eco3,bench_cycles,25879
vcat_au4_g115_eco3,bench_drain_cycles,368
vcat_au4_g115_eco3,bench_drain_words,368
vcat_au4_g115_eco3,bench_load_cycles,12272
vcat_au4_g115_eco3,bench_load_words,2001
vcat_au4_g115_eco3,cell_area_um2,344451
vcat_au4_g115_eco3,core_area_um2,1.66875e+06
vcat_au4_g115_eco3,die_area_um2,1.68278e+06
vcat_au4_g115_eco3,excepted_endpoints,996
vcat_au4_g115_eco3,exceptions,16
vcat_au4_g115_eco3,hold_slack_ns,0.102413
vcat_au4_g115_eco3,load_ns_per_word,53.3565
vcat_au4_g115_eco3,max_delays_ns,61.56
vcat_au4_g115_eco3,period_ns,8.7
vcat_au4_g115_eco3,power_mw,4.61853
vcat_au4_g115_eco3,setup_slack_ns,0.212724
vcat_au4_g115_eco3,synth_cells,15247
vcat_au4_g115_eco3,timed_endpoints,17192
vcat_au4_g115_eco3,wire_length_um,1.3076e+06
vcat_au4_g115_eco4,bench_cycles,25950
vcat_au4_g115_eco4,bench_drain_cycles,368
vcat_au4_g115_eco4,bench_drain_words,368
vcat_au4_g115_eco4,bench_load_cycles,12438
vcat_au4_g115_eco4,bench_load_words,2029
vcat_au4_g115_eco4,cell_area_um2,344469
vcat_au4_g115_eco4,core_area_um2,1.66875e+06
vcat_au4_g115_eco4,die_area_um2,1.68278e+06
vcat_au4_g115_eco4,excepted_endpoints,996
vcat_au4_g115_eco4,exceptions,16
vcat_au4_g115_eco4,hold_slack_ns,0.102413
vcat_au4_g115_eco4,load_ns_per_word,53.332
vcat_au4_g115_eco4,max_delays_ns,61.56
vcat_au4_g115_eco4,period_ns,8.7
vcat_au4_g115_eco4,power_mw,4.61937
vcat_au4_g115_eco4,setup_slack_ns,0.212725
vcat_au4_g115_eco4,synth_cells,15239
vcat_au4_g115_eco4,timed_endpoints,17192
vcat_au4_g115_eco4,wire_length_um,1.30903e+06
vcat_rx,bench_cycles,23191
vcat_rx,bench_drain_cycles,398
vcat_rx,bench_drain_words,398
vcat_rx,bench_load_cycles,10995
vcat_rx,bench_load_words,2001
vcat_rx,cell_area_um2,1.02618e+06
vcat_rx,core_area_um2,9.01128e+06
vcat_rx,die_area_um2,9.05158e+06
vcat_rx,drain_cycles_per_word,1
vcat_rx,excepted_endpoints,20352
vcat_rx,exceptions,8
vcat_rx,hold_slack_ns,0.089131
vcat_rx,load_cycles_per_word,5.49475
vcat_rx,max_delays_ns,62.57
vcat_rx,period_ns,9.71
vcat_rx,power_mw,39.1036
vcat_rx,setup_slack_ns,0.393199
vcat_rx,synth_cells,34147
vcat_rx,timed_endpoints,62294
vcat_rx,wire_length_um,6.07554e+06
vcat_rx_eco1,bench_cycles,23191
vcat_rx_eco1,bench_drain_cycles,398
vcat_rx_eco1,bench_drain_words,398
vcat_rx_eco1,bench_load_cycles,10995
vcat_rx_eco1,bench_load_words,2001
vcat_rx_eco1,cell_area_um2,1.02618e+06
vcat_rx_eco1,core_area_um2,9.01128e+06
vcat_rx_eco1,die_area_um2,9.05158e+06
vcat_rx_eco1,drain_cycles_per_word,1
vcat_rx_eco1,excepted_endpoints,20352
vcat_rx_eco1,exceptions,8
vcat_rx_eco1,hold_slack_ns,0.089131
vcat_rx_eco1,load_cycles_per_word,5.49475
vcat_rx_eco1,max_delays_ns,62.57
vcat_rx_eco1,period_ns,9.71
vcat_rx_eco1,power_mw,39.3996
vcat_rx_eco1,setup_slack_ns,0.393199
vcat_rx_eco1,synth_cells,34147
vcat_rx_eco1,timed_endpoints,62294
vcat_rx_eco1,wire_length_um,6.07554e+06
vcat_rx_eco2,bench_cycles,23191
vcat_rx_eco2,bench_drain_cycles,398
vcat_rx_eco2,bench_drain_words,398
vcat_rx_eco2,bench_load_cycles,10995
vcat_rx_eco2,bench_load_words,2001
vcat_rx_eco2,cell_area_um2,1.02662e+06
vcat_rx_eco2,core_area_um2,9.01128e+06
vcat_rx_eco2,die_area_um2,9.05158e+06
vcat_rx_eco2,drain_cycles_per_word,1
vcat_rx_eco2,excepted_endpoints,20328
vcat_rx_eco2,exceptions,8
vcat_rx_eco2,hold_slack_ns,0.088403
vcat_rx_eco2,load_cycles_per_word,5.49475
vcat_rx_eco2,max_delays_ns,62.57
vcat_rx_eco2,period_ns,9.71
vcat_rx_eco2,power_mw,39.4541
vcat_rx_eco2,setup_slack_ns,0.386912
vcat_rx_eco2,synth_cells,34979
vcat_rx_eco2,timed_endpoints,62222
vcat_rx_eco2,wire_length_um,6.09634e+06
vcat_rx_eco3,bench_cycles,23191
vcat_rx_eco3,bench_drain_cycles,398
vcat_rx_eco3,bench_drain_words,398
vcat_rx_eco3,bench_load_cycles,10995
vcat_rx_eco3,bench_load_words,2001
vcat_rx_eco3,cell_area_um2,1.02662e+06
vcat_rx_eco3,core_area_um2,9.01128e+06
vcat_rx_eco3,die_area_um2,9.05158e+06
vcat_rx_eco3,drain_cycles_per_word,1
vcat_rx_eco3,excepted_endpoints,20328
vcat_rx_eco3,exceptions,8
vcat_rx_eco3,hold_slack_ns,0.088403
vcat_rx_eco3,load_cycles_per_word,5.49475
vcat_rx_eco3,max_delays_ns,62.57
vcat_rx_eco3,period_ns,9.71
vcat_rx_eco3,power_mw,39.5225
vcat_rx_eco3,setup_slack_ns,0.386912
vcat_rx_eco3,synth_cells,34979
vcat_rx_eco3,timed_endpoints,62222
vcat_rx_eco3,wire_length_um,6.09634e+06
vcat_rx_eco4,bench_cycles,23254
vcat_rx_eco4,bench_drain_cycles,398
vcat_rx_eco4,bench_drain_words,398
vcat_rx_eco4,bench_load_cycles,10995
vcat_rx_eco4,bench_load_words,2001
vcat_rx_eco4,cell_area_um2,1.02662e+06
vcat_rx_eco4,core_area_um2,9.01128e+06
vcat_rx_eco4,die_area_um2,9.05158e+06
vcat_rx_eco4,drain_cycles_per_word,1
vcat_rx_eco4,excepted_endpoints,20328
vcat_rx_eco4,exceptions,8
vcat_rx_eco4,hold_slack_ns,0.088403
vcat_rx_eco4,load_cycles_per_word,5.49475
vcat_rx_eco4,max_delays_ns,62.57
vcat_rx_eco4,period_ns,9.71
vcat_rx_eco4,power_mw,39.5378
vcat_rx_eco4,setup_slack_ns,0.386912
vcat_rx_eco4,synth_cells,34979
vcat_rx_eco4,timed_endpoints,62222
vcat_rx_eco4,wire_length_um,6.09634e+06
vcat_rx_g115,bench_cycles,25879
vcat_rx_g115,bench_drain_cycles,368
vcat_rx_g115,bench_drain_words,368
vcat_rx_g115,bench_load_cycles,12272
vcat_rx_g115,bench_load_words,2001
vcat_rx_g115,cell_area_um2,1.01609e+06
vcat_rx_g115,core_area_um2,9.01128e+06
vcat_rx_g115,die_area_um2,9.05158e+06
vcat_rx_g115,drain_cycles_per_word,1
vcat_rx_g115,excepted_endpoints,20328
vcat_rx_g115,exceptions,8
vcat_rx_g115,hold_slack_ns,0.074705
vcat_rx_g115,load_ns_per_word,53.3565
vcat_rx_g115,max_delays_ns,61.56
vcat_rx_g115,period_ns,8.7
vcat_rx_g115,power_mw,41.0001
vcat_rx_g115,setup_slack_ns,0.503833
vcat_rx_g115,synth_cells,34114
vcat_rx_g115,timed_endpoints,62222
vcat_rx_g115,wire_length_um,4.82265e+06
vcat_rx_g115_eco3,bench_cycles,25879
vcat_rx_g115_eco3,bench_drain_cycles,368
vcat_rx_g115_eco3,bench_drain_words,368
vcat_rx_g115_eco3,bench_load_cycles,12272
vcat_rx_g115_eco3,bench_load_words,2001
vcat_rx_g115_eco3,cell_area_um2,1.01609e+06
vcat_rx_g115_eco3,core_area_um2,9.01128e+06
vcat_rx_g115_eco3,die_area_um2,9.05158e+06
vcat_rx_g115_eco3,drain_cycles_per_word,1
vcat_rx_g115_eco3,excepted_endpoints,20328
vcat_rx_g115_eco3,exceptions,8
vcat_rx_g115_eco3,hold_slack_ns,0.074705
vcat_rx_g115_eco3,load_ns_per_word,53.3565
vcat_rx_g115_eco3,max_delays_ns,61.56
vcat_rx_g115_eco3,period_ns,8.7
vcat_rx_g115_eco3,power_mw,41.0938
vcat_rx_g115_eco3,setup_slack_ns,0.503833
vcat_rx_g115_eco3,synth_cells,34114
vcat_rx_g115_eco3,timed_endpoints,62222
vcat_rx_g115_eco3,wire_length_um,4.82265e+06
vcat_rx_g115_eco4,bench_cycles,25950
vcat_rx_g115_eco4,bench_drain_cycles,368
vcat_rx_g115_eco4,bench_drain_words,368
vcat_rx_g115_eco4,bench_load_cycles,12438
vcat_rx_g115_eco4,bench_load_words,2029
vcat_rx_g115_eco4,cell_area_um2,1.01609e+06
vcat_rx_g115_eco4,core_area_um2,9.01128e+06
vcat_rx_g115_eco4,die_area_um2,9.05158e+06
vcat_rx_g115_eco4,drain_cycles_per_word,1
vcat_rx_g115_eco4,excepted_endpoints,20328
vcat_rx_g115_eco4,exceptions,8
vcat_rx_g115_eco4,hold_slack_ns,0.074705
vcat_rx_g115_eco4,load_ns_per_word,53.332
vcat_rx_g115_eco4,max_delays_ns,61.56
vcat_rx_g115_eco4,period_ns,8.7
vcat_rx_g115_eco4,power_mw,41.0968
vcat_rx_g115_eco4,setup_slack_ns,0.503833
vcat_rx_g115_eco4,synth_cells,34114
vcat_rx_g115_eco4,timed_endpoints,62222
vcat_rx_g115_eco4,wire_length_um,4.82265e+06

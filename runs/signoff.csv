name,figure,value
roc_chip,bench_builder_words_per_kcycle,999
roc_chip,bench_full_load_end_ns,93200
roc_chip,bench_full_load_start_ns,43200
roc_chip,bench_idle_end_ns,80700
roc_chip,bench_idle_start_ns,30700
roc_chip,bench_partial_load_end_ns,143200
roc_chip,bench_partial_load_start_ns,43200
roc_chip,cell_area_um2,1.22222e+06
roc_chip,core_area_um2,5.79736e+06
roc_chip,die_area_um2,9.72105e+06
roc_chip,excepted_endpoints,84012
roc_chip,exceptions,29
roc_chip,hold_slack_ns,-5.1835
roc_chip,max_delays_ns,173
roc_chip,multicycles,-1
roc_chip,period_ns,8.3333
roc_chip,power_mw,43.4709
roc_chip,setup_slack_ns,-9.26571
roc_chip,synth_cells,60096
roc_chip,timed_endpoints,105802
roc_chip,wire_length_um,6.46692e+06

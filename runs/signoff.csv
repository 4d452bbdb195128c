name,figure,value
crag_bank,bench_miss_to_prefetch_cycles,11
crag_bank,bench_misses_per_kcycle,1000
crag_bank,bench_prefetches_per_kcycle,1000
crag_bank,cell_area_um2,4029.45
crag_bank,core_area_um2,18000.8
crag_bank,die_area_um2,18594.2
crag_bank,excepted_endpoints,0
crag_bank,exceptions,4
crag_bank,hold_slack_ns,0.006589
crag_bank,period_ns,1
crag_bank,power_mw,49.6929
crag_bank,setup_slack_ns,0.016564
crag_bank,synth_cells,29700
crag_bank,timed_endpoints,15298
crag_bank,wire_length_um,200694
crag_tpf,bench_miss_to_prefetch_cycles,11
crag_tpf,bench_misses_per_kcycle,1000
crag_tpf,bench_prefetches_per_kcycle,1000
crag_tpf,cell_area_um2,5600.27
crag_tpf,core_area_um2,177329
crag_tpf,die_area_um2,180152
crag_tpf,excepted_endpoints,3422
crag_tpf,exceptions,8
crag_tpf,hold_slack_ns,0.007369
crag_tpf,max_delays_ns,1
crag_tpf,period_ns,1
crag_tpf,power_mw,406.259
crag_tpf,setup_slack_ns,0.008326
crag_tpf,synth_cells,22870
crag_tpf,timed_endpoints,27053
crag_tpf,wire_length_um,757292

name,figure,value
crag_bank,bench_miss_to_prefetch_cycles,11
crag_bank,bench_misses_per_kcycle,1000
crag_bank,bench_prefetches_per_kcycle,1000
crag_bank,cell_area_um2,4007.63
crag_bank,core_area_um2,18000.8
crag_bank,die_area_um2,18594.2
crag_bank,excepted_endpoints,0
crag_bank,exceptions,4
crag_bank,hold_slack_ns,0.006243
crag_bank,period_ns,1
crag_bank,power_mw,50.0268
crag_bank,setup_slack_ns,0.007626
crag_bank,synth_cells,29700
crag_bank,timed_endpoints,15278
crag_bank,wire_length_um,195029

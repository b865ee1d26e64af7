name,figure,value
picabo_txs,bench_dma_beats_max,236
picabo_txs,bench_dma_stale_beats,232
picabo_txs,bench_first_header_cycles,9
picabo_txs,bench_packet_cycles,5
picabo_txs,bench_queue_header_edges,30
picabo_txs,cell_area_um2,15115
picabo_txs,core_area_um2,56918.2
picabo_txs,die_area_um2,59470.8
picabo_txs,excepted_endpoints,190
picabo_txs,exceptions,12
picabo_txs,hold_slack_ns,0.007752
picabo_txs,max_delays_ns,0.909
picabo_txs,period_ns,0.909
picabo_txs,power_mw,53.4379
picabo_txs,setup_slack_ns,0.120137
picabo_txs,synth_cells,71208
picabo_txs,timed_endpoints,96561
picabo_txs,wire_length_um,830064
picabo_txs_eco1,bench_dma_beats_max,236
picabo_txs_eco1,bench_dma_stale_beats,143
picabo_txs_eco1,bench_first_header_cycles,9
picabo_txs_eco1,bench_packet_cycles,5
picabo_txs_eco1,bench_queue_header_edges,30
picabo_txs_eco1,cell_area_um2,15537.1
picabo_txs_eco1,core_area_um2,56918.2
picabo_txs_eco1,die_area_um2,59470.8
picabo_txs_eco1,excepted_endpoints,196
picabo_txs_eco1,exceptions,12
picabo_txs_eco1,hold_slack_ns,0.011154
picabo_txs_eco1,max_delays_ns,0.909
picabo_txs_eco1,period_ns,0.909
picabo_txs_eco1,power_mw,96.6923
picabo_txs_eco1,setup_slack_ns,0.112843
picabo_txs_eco1,synth_cells,71182
picabo_txs_eco1,timed_endpoints,96552
picabo_txs_eco1,wire_length_um,813137

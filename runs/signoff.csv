name,figure,value
bachata_ifu,bench_blocks_per_cycle,2
bachata_ifu,bench_latency_cycles,8
bachata_ifu,cell_area_um2,6440.93
bachata_ifu,core_area_um2,66036.9
bachata_ifu,die_area_um2,68409.4
bachata_ifu,excepted_endpoints,808
bachata_ifu,exceptions,20
bachata_ifu,hold_slack_ns,0.009728
bachata_ifu,max_delays_ns,1.25
bachata_ifu,period_ns,1.25
bachata_ifu,power_mw,121.772
bachata_ifu,setup_slack_ns,0.06248
bachata_ifu,synth_cells,22778
bachata_ifu,timed_endpoints,41232
bachata_ifu,wire_length_um,700217

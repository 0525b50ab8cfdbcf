name,figure,value
bachata_ifu,bench_blocks_per_cycle,2
bachata_ifu,bench_latency_cycles,8
bachata_ifu,cell_area_um2,6460.66
bachata_ifu,core_area_um2,66351.4
bachata_ifu,die_area_um2,68731.3
bachata_ifu,excepted_endpoints,808
bachata_ifu,exceptions,20
bachata_ifu,hold_slack_ns,0.002546
bachata_ifu,max_delays_ns,1.25
bachata_ifu,period_ns,1.25
bachata_ifu,power_mw,121.771
bachata_ifu,setup_slack_ns,0.056835
bachata_ifu,synth_cells,23255
bachata_ifu,timed_endpoints,41364
bachata_ifu,wire_length_um,689591

name,figure,value
bachata_ifu,bench_blocks_per_cycle,2
bachata_ifu,bench_latency_cycles,8
bachata_ifu,cell_area_um2,6202.03
bachata_ifu,core_area_um2,66351.4
bachata_ifu,die_area_um2,68731.3
bachata_ifu,excepted_endpoints,808
bachata_ifu,exceptions,20
bachata_ifu,hold_slack_ns,0.017004
bachata_ifu,max_delays_ns,1.25
bachata_ifu,period_ns,1.25
bachata_ifu,power_mw,121.568
bachata_ifu,setup_slack_ns,0.071588
bachata_ifu,synth_cells,23255
bachata_ifu,timed_endpoints,41194
bachata_ifu,wire_length_um,707353
bachata_ifu_875,bench_blocks_per_cycle,2
bachata_ifu_875,bench_fill_loss_first_beat_cycles,1
bachata_ifu_875,bench_fill_loss_second_beat_cycles,3
bachata_ifu_875,bench_fill_wait_max_cycles,4
bachata_ifu_875,bench_latency_cycles,8
bachata_ifu_875,cell_area_um2,6046.62
bachata_ifu_875,core_area_um2,66351.4
bachata_ifu_875,die_area_um2,68731.3
bachata_ifu_875,excepted_endpoints,824
bachata_ifu_875,exceptions,20
bachata_ifu_875,hold_slack_ns,0.01681
bachata_ifu_875,max_delays_ns,2.392
bachata_ifu_875,period_ns,1.142
bachata_ifu_875,power_mw,133.206
bachata_ifu_875,setup_slack_ns,0.041613
bachata_ifu_875,synth_cells,23296
bachata_ifu_875,timed_endpoints,41252
bachata_ifu_875,wire_length_um,714508
bachata_ifu_b0,bench_blocks_per_cycle,2
bachata_ifu_b0,bench_fill_loss_first_beat_cycles,1
bachata_ifu_b0,bench_fill_loss_second_beat_cycles,3
bachata_ifu_b0,bench_fill_wait_max_cycles,4
bachata_ifu_b0,bench_latency_cycles,8
bachata_ifu_b0,cell_area_um2,6202.03
bachata_ifu_b0,core_area_um2,66351.4
bachata_ifu_b0,die_area_um2,68731.3
bachata_ifu_b0,excepted_endpoints,808
bachata_ifu_b0,exceptions,20
bachata_ifu_b0,hold_slack_ns,0.017004
bachata_ifu_b0,max_delays_ns,1.25
bachata_ifu_b0,period_ns,1.25
bachata_ifu_b0,power_mw,121.577
bachata_ifu_b0,setup_slack_ns,0.053219
bachata_ifu_b0,synth_cells,23075
bachata_ifu_b0,timed_endpoints,41200
bachata_ifu_b0,wire_length_um,708219
bachata_ifu_c0,bench_blocks_per_cycle,2
bachata_ifu_c0,bench_fill_loss_first_beat_cycles,1
bachata_ifu_c0,bench_fill_loss_second_beat_cycles,3
bachata_ifu_c0,bench_fill_wait_max_cycles,4
bachata_ifu_c0,bench_latency_cycles,8
bachata_ifu_c0,cell_area_um2,6202.03
bachata_ifu_c0,core_area_um2,66351.4
bachata_ifu_c0,die_area_um2,68731.3
bachata_ifu_c0,excepted_endpoints,816
bachata_ifu_c0,exceptions,20
bachata_ifu_c0,hold_slack_ns,0.017004
bachata_ifu_c0,max_delays_ns,1.25
bachata_ifu_c0,period_ns,1.25
bachata_ifu_c0,power_mw,121.578
bachata_ifu_c0,setup_slack_ns,0.048618
bachata_ifu_c0,synth_cells,23106
bachata_ifu_c0,timed_endpoints,41204
bachata_ifu_c0,wire_length_um,709598
bachata_ifu_d0,bench_blocks_per_cycle,2
bachata_ifu_d0,bench_fill_loss_first_beat_cycles,1
bachata_ifu_d0,bench_fill_loss_second_beat_cycles,3
bachata_ifu_d0,bench_fill_wait_max_cycles,4
bachata_ifu_d0,bench_latency_cycles,8
bachata_ifu_d0,cell_area_um2,6202.03
bachata_ifu_d0,core_area_um2,66351.4
bachata_ifu_d0,die_area_um2,68731.3
bachata_ifu_d0,excepted_endpoints,824
bachata_ifu_d0,exceptions,20
bachata_ifu_d0,hold_slack_ns,0.016771
bachata_ifu_d0,max_delays_ns,1.25
bachata_ifu_d0,period_ns,1.25
bachata_ifu_d0,power_mw,121.576
bachata_ifu_d0,setup_slack_ns,0.046389
bachata_ifu_d0,synth_cells,23111
bachata_ifu_d0,timed_endpoints,41224
bachata_ifu_d0,wire_length_um,714201

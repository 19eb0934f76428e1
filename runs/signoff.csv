name,figure,value
wenc,bench_cycles_per_codeword,896
wenc,bench_idle_end_ns,16527.2
wenc,bench_idle_start_ns,12891.2
wenc,bench_workload_end_ns,17547.8
wenc,bench_workload_start_ns,11032.1
wenc,cell_area_um2,5654.5
wenc,core_area_um2,29042.4
wenc,die_area_um2,30576.5
wenc,excepted_endpoints,0
wenc,exceptions,4
wenc,hold_slack_ns,0.004901
wenc,period_ns,0.909
wenc,power_mw,57.0829
wenc,setup_slack_ns,0.006642
wenc,synth_cells,38511
wenc,timed_endpoints,21020
wenc,wire_length_um,289339
wenc_first_beat,bench_cycles_per_codeword,896
wenc_first_beat,bench_idle_end_ns,16527.2
wenc_first_beat,bench_idle_start_ns,12891.2
wenc_first_beat,bench_workload_end_ns,17547.8
wenc_first_beat,bench_workload_start_ns,11032.1
wenc_first_beat,cell_area_um2,5669.43
wenc_first_beat,core_area_um2,29042.4
wenc_first_beat,die_area_um2,30576.5
wenc_first_beat,excepted_endpoints,0
wenc_first_beat,exceptions,4
wenc_first_beat,hold_slack_ns,0.008542
wenc_first_beat,period_ns,0.909
wenc_first_beat,power_mw,57.3216
wenc_first_beat,setup_slack_ns,0.020757
wenc_first_beat,synth_cells,38515
wenc_first_beat,timed_endpoints,21008
wenc_first_beat,wire_length_um,287552
wenc_header_crc,bench_cycles_per_codeword,896
wenc_header_crc,bench_idle_end_ns,16527.2
wenc_header_crc,bench_idle_start_ns,12891.2
wenc_header_crc,bench_workload_end_ns,17547.8
wenc_header_crc,bench_workload_start_ns,11032.1
wenc_header_crc,cell_area_um2,5663.27
wenc_header_crc,core_area_um2,29042.4
wenc_header_crc,die_area_um2,30576.5
wenc_header_crc,excepted_endpoints,0
wenc_header_crc,exceptions,4
wenc_header_crc,hold_slack_ns,0.005104
wenc_header_crc,period_ns,0.909
wenc_header_crc,power_mw,57.0838
wenc_header_crc,setup_slack_ns,0.006974
wenc_header_crc,synth_cells,38454
wenc_header_crc,timed_endpoints,21020
wenc_header_crc,wire_length_um,289650
wenc_hold_recovery,bench_cycles_per_codeword,896
wenc_hold_recovery,bench_idle_end_ns,16527.2
wenc_hold_recovery,bench_idle_start_ns,12891.2
wenc_hold_recovery,bench_workload_end_ns,17547.8
wenc_hold_recovery,bench_workload_start_ns,11032.1
wenc_hold_recovery,cell_area_um2,5551
wenc_hold_recovery,core_area_um2,29042.4
wenc_hold_recovery,die_area_um2,30576.5
wenc_hold_recovery,excepted_endpoints,0
wenc_hold_recovery,exceptions,4
wenc_hold_recovery,hold_slack_ns,0.011763
wenc_hold_recovery,period_ns,0.909
wenc_hold_recovery,power_mw,57.0119
wenc_hold_recovery,setup_slack_ns,0.020377
wenc_hold_recovery,synth_cells,38454
wenc_hold_recovery,timed_endpoints,21020
wenc_hold_recovery,wire_length_um,289450

name,figure,value
spmv_cluster,bench_cycles,27100
spmv_cluster,bench_nonzeros_per_cycle,4
spmv_cluster,bench_row_latency_cycles,44
spmv_cluster,bench_stream_nonzeros_per_cycle,3.9485
spmv_cluster,cell_area_um2,6362.13
spmv_cluster,core_area_um2,79958.8
spmv_cluster,die_area_um2,80000
spmv_cluster,excepted_endpoints,6907
spmv_cluster,exceptions,24
spmv_cluster,hold_slack_ns,0.012525
spmv_cluster,max_delays_ns,1.25
spmv_cluster,period_ns,1.25
spmv_cluster,power_mw,135.503
spmv_cluster,setup_slack_ns,0.035253
spmv_cluster,synth_cells,28313
spmv_cluster,timed_endpoints,48985
spmv_cluster,wire_length_um,554447
spmv_lane,bench_cycles,27100
spmv_lane,bench_nonzeros_per_cycle,4
spmv_lane,bench_row_latency_cycles,44
spmv_lane,bench_stream_nonzeros_per_cycle,3.9485
spmv_lane,cell_area_um2,4438.41
spmv_lane,core_area_um2,12548.6
spmv_lane,die_area_um2,12548.6
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,6
spmv_lane,hold_slack_ns,0.017337
spmv_lane,period_ns,1.25
spmv_lane,power_mw,29.2441
spmv_lane,setup_slack_ns,0.138877
spmv_lane,synth_cells,24355
spmv_lane,timed_endpoints,37702
spmv_lane,wire_length_um,260622

name,figure,value
remap_engine,bench_hit_gbps,25.6
remap_engine,bench_hit_issue_cycles,3
remap_engine,cell_area_um2,9399.48
remap_engine,core_area_um2,246941
remap_engine,die_area_um2,248531
remap_engine,excepted_endpoints,8
remap_engine,exceptions,8
remap_engine,hold_slack_ns,-0.5171
remap_engine,max_delays_ns,1.25
remap_engine,period_ns,1.25
remap_engine,power_mw,6.599
remap_engine,setup_slack_ns,-1.80779
remap_engine,synth_cells,28725
remap_engine,timed_endpoints,68682
remap_engine,wire_length_um,1.76382e+06
remap_slice,bench_hit_gbps,25.6
remap_slice,bench_hit_issue_cycles,3
remap_slice,cell_area_um2,7704.83
remap_slice,core_area_um2,26364.4
remap_slice,die_area_um2,26717
remap_slice,excepted_endpoints,0
remap_slice,exceptions,2
remap_slice,hold_slack_ns,0.004461
remap_slice,period_ns,1.25
remap_slice,power_mw,30.1231
remap_slice,setup_slack_ns,0.008601
remap_slice,synth_cells,37905
remap_slice,timed_endpoints,45550
remap_slice,wire_length_um,443683

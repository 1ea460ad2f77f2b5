name,figure,value
gxb_slice,bench_coalesce_latency_cycles,9
gxb_slice,bench_cycles,1640
gxb_slice,bench_ingress_beats_per_cycle,1
gxb_slice,bench_late_load_cycles,60
gxb_slice,bench_load_latency_cycles,9
gxb_slice,bench_loads_per_cycle,8
gxb_slice,cell_area_um2,4243.67
gxb_slice,core_area_um2,16096.3
gxb_slice,die_area_um2,16183.8
gxb_slice,excepted_endpoints,896
gxb_slice,exceptions,3
gxb_slice,hold_slack_ns,0.014072
gxb_slice,multicycles,3
gxb_slice,period_ns,1.176
gxb_slice,power_mw,50.5632
gxb_slice,setup_slack_ns,0.012924
gxb_slice,synth_cells,26474
gxb_slice,timed_endpoints,23777
gxb_slice,wire_length_um,338936
gxb_slice_eco,bench_coalesce_latency_cycles,9
gxb_slice_eco,bench_cycles,1640
gxb_slice_eco,bench_ingress_beats_per_cycle,1
gxb_slice_eco,bench_late_load_cycles,60
gxb_slice_eco,bench_load_latency_cycles,9
gxb_slice_eco,bench_loads_per_cycle,8
gxb_slice_eco,cell_area_um2,4630.27
gxb_slice_eco,core_area_um2,16096.3
gxb_slice_eco,die_area_um2,16183.8
gxb_slice_eco,excepted_endpoints,896
gxb_slice_eco,exceptions,3
gxb_slice_eco,hold_slack_ns,0.013332
gxb_slice_eco,multicycles,3
gxb_slice_eco,period_ns,1.176
gxb_slice_eco,power_mw,51.0504
gxb_slice_eco,setup_slack_ns,0.001167
gxb_slice_eco,synth_cells,28422
gxb_slice_eco,timed_endpoints,24097
gxb_slice_eco,wire_length_um,365759
gxb_top,bench_coalesce_latency_cycles,9
gxb_top,bench_cycles,1640
gxb_top,bench_ingress_beats_per_cycle,1
gxb_top,bench_late_load_cycles,60
gxb_top,bench_load_latency_cycles,9
gxb_top,bench_loads_per_cycle,8
gxb_top,cell_area_um2,9315.92
gxb_top,core_area_um2,85876.8
gxb_top,die_area_um2,86699
gxb_top,excepted_endpoints,640
gxb_top,exceptions,7
gxb_top,hold_slack_ns,0.009797
gxb_top,max_delays_ns,1.764
gxb_top,period_ns,1.176
gxb_top,power_mw,245.297
gxb_top,setup_slack_ns,0.020516
gxb_top,synth_cells,53381
gxb_top,timed_endpoints,56390
gxb_top,wire_length_um,767217

name,figure,value
fde_slice,bench_block_interval_cycles,512
fde_slice,bench_latency_cycles,1649
fde_slice,cell_area_um2,9629.9
fde_slice,core_area_um2,21921.8
fde_slice,die_area_um2,23653.2
fde_slice,excepted_endpoints,0
fde_slice,exceptions,1
fde_slice,hold_slack_ns,0.006948
fde_slice,period_ns,0.909
fde_slice,power_mw,63.4557
fde_slice,setup_slack_ns,0.014955
fde_slice,synth_cells,46373
fde_slice,timed_endpoints,70723
fde_slice,wire_length_um,289256
fde_slice_1g25,bench_block_interval_cycles,512
fde_slice_1g25,bench_latency_cycles,1649
fde_slice_1g25,cell_area_um2,9745.51
fde_slice_1g25,core_area_um2,21921.8
fde_slice_1g25,die_area_um2,23653.2
fde_slice_1g25,excepted_endpoints,0
fde_slice_1g25,exceptions,1
fde_slice_1g25,hold_slack_ns,0.008291
fde_slice_1g25,period_ns,0.8
fde_slice_1g25,power_mw,72.3765
fde_slice_1g25,setup_slack_ns,0.012856
fde_slice_1g25,synth_cells,48422
fde_slice_1g25,timed_endpoints,70723
fde_slice_1g25,wire_length_um,293028
fde_slice_2to1,bench_block_interval_cycles,512
fde_slice_2to1,bench_latency_cycles,1649
fde_slice_2to1,cell_area_um2,9521.82
fde_slice_2to1,core_area_um2,21947
fde_slice_2to1,die_area_um2,23328
fde_slice_2to1,excepted_endpoints,0
fde_slice_2to1,exceptions,1
fde_slice_2to1,hold_slack_ns,0.00795
fde_slice_2to1,period_ns,0.909
fde_slice_2to1,power_mw,63.0958
fde_slice_2to1,setup_slack_ns,0.015666
fde_slice_2to1,synth_cells,46373
fde_slice_2to1,timed_endpoints,70723
fde_slice_2to1,wire_length_um,286615
fde_slice_par,bench_block_interval_cycles,512
fde_slice_par,bench_latency_cycles,1649
fde_slice_par,cell_area_um2,9701.47
fde_slice_par,core_area_um2,21921.8
fde_slice_par,die_area_um2,23653.2
fde_slice_par,excepted_endpoints,0
fde_slice_par,exceptions,1
fde_slice_par,hold_slack_ns,0.009757
fde_slice_par,period_ns,0.909
fde_slice_par,power_mw,64.2615
fde_slice_par,setup_slack_ns,0.01992
fde_slice_par,synth_cells,47192
fde_slice_par,timed_endpoints,70971
fde_slice_par,wire_length_um,289616
fde_slice_uw2,bench_block_interval_cycles,512
fde_slice_uw2,bench_latency_cycles,1649
fde_slice_uw2,cell_area_um2,9639.36
fde_slice_uw2,core_area_um2,21921.8
fde_slice_uw2,die_area_um2,23653.2
fde_slice_uw2,excepted_endpoints,0
fde_slice_uw2,exceptions,1
fde_slice_uw2,hold_slack_ns,0.006948
fde_slice_uw2,period_ns,0.909
fde_slice_uw2,power_mw,63.4728
fde_slice_uw2,setup_slack_ns,0.014955
fde_slice_uw2,synth_cells,46342
fde_slice_uw2,timed_endpoints,70763
fde_slice_uw2,wire_length_um,289823

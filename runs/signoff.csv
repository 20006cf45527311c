name,figure,value
fde_slice,bench_block_interval_cycles,512
fde_slice,bench_latency_cycles,1649
fde_slice,cell_area_um2,10266.8
fde_slice,core_area_um2,21921.8
fde_slice,die_area_um2,23653.2
fde_slice,excepted_endpoints,0
fde_slice,exceptions,2
fde_slice,hold_slack_ns,0.005955
fde_slice,period_ns,0.909
fde_slice,power_mw,64.2642
fde_slice,setup_slack_ns,0.023657
fde_slice,synth_cells,46905
fde_slice,timed_endpoints,56610
fde_slice,wire_length_um,283887

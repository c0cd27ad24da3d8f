name,figure,value
fansipan_vaa,bench_cycles_per_cell,256
fansipan_vaa,bench_workload_from_ns,46530
fansipan_vaa,bench_workload_to_ns,48322
fansipan_vaa,cell_area_um2,7795.42
fansipan_vaa,core_area_um2,22020.8
fansipan_vaa,die_area_um2,23421.9
fansipan_vaa,excepted_endpoints,1792
fansipan_vaa,exceptions,12
fansipan_vaa,hold_slack_ns,0.010994
fansipan_vaa,max_delays_ns,11
fansipan_vaa,period_ns,1
fansipan_vaa,power_mw,67.4096
fansipan_vaa,setup_slack_ns,0.018615
fansipan_vaa,synth_cells,55024
fansipan_vaa,timed_endpoints,18921
fansipan_vaa,wire_length_um,379191
fansipan_vaa_saturated,bench_cycles_per_cell,256
fansipan_vaa_saturated,bench_workload_from_ns,46530
fansipan_vaa_saturated,bench_workload_to_ns,48322
fansipan_vaa_saturated,cell_area_um2,8168.53
fansipan_vaa_saturated,core_area_um2,22020.8
fansipan_vaa_saturated,die_area_um2,23421.9
fansipan_vaa_saturated,excepted_endpoints,1792
fansipan_vaa_saturated,exceptions,12
fansipan_vaa_saturated,hold_slack_ns,0.015259
fansipan_vaa_saturated,max_delays_ns,11
fansipan_vaa_saturated,period_ns,1
fansipan_vaa_saturated,power_mw,68.2387
fansipan_vaa_saturated,setup_slack_ns,0.001359
fansipan_vaa_saturated,synth_cells,55050
fansipan_vaa_saturated,timed_endpoints,18921
fansipan_vaa_saturated,wire_length_um,407188

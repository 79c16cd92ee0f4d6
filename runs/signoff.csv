name,figure,value
cinclodes_fec,bench_codeword_interval_cycles,17
cinclodes_fec,bench_degraded_from_ns,814
cinclodes_fec,bench_degraded_to_ns,1974
cinclodes_fec,bench_idle_from_ns,1082
cinclodes_fec,bench_idle_to_ns,4235
cinclodes_fec,bench_latency_cycles,119
cinclodes_fec,bench_workload_from_ns,482
cinclodes_fec,bench_workload_to_ns,1645
cinclodes_fec,cell_area_um2,6954.67
cinclodes_fec,core_area_um2,76135.1
cinclodes_fec,die_area_um2,77449.2
cinclodes_fec,excepted_endpoints,588
cinclodes_fec,exceptions,14
cinclodes_fec,hold_slack_ns,0.005049
cinclodes_fec,max_delays_ns,0.709
cinclodes_fec,period_ns,0.709
cinclodes_fec,power_mw,236.911
cinclodes_fec,setup_slack_ns,0.026511
cinclodes_fec,synth_cells,35960
cinclodes_fec,timed_endpoints,54250
cinclodes_fec,wire_length_um,451320
cinclodes_fec_eco,bench_codeword_interval_cycles,17
cinclodes_fec_eco,bench_degraded_from_ns,816
cinclodes_fec_eco,bench_degraded_to_ns,1976
cinclodes_fec_eco,bench_idle_from_ns,1082
cinclodes_fec_eco,bench_idle_to_ns,4235
cinclodes_fec_eco,bench_latency_cycles,119
cinclodes_fec_eco,bench_workload_from_ns,482
cinclodes_fec_eco,bench_workload_to_ns,1645
cinclodes_fec_eco,cell_area_um2,5537.25
cinclodes_fec_eco,core_area_um2,76135.1
cinclodes_fec_eco,die_area_um2,77449.2
cinclodes_fec_eco,excepted_endpoints,588
cinclodes_fec_eco,exceptions,14
cinclodes_fec_eco,hold_slack_ns,0.007311
cinclodes_fec_eco,max_delays_ns,0.709
cinclodes_fec_eco,period_ns,0.709
cinclodes_fec_eco,power_mw,231.795
cinclodes_fec_eco,setup_slack_ns,0.00876
cinclodes_fec_eco,synth_cells,27811
cinclodes_fec_eco,timed_endpoints,46225
cinclodes_fec_eco,wire_length_um,334270
cinclodes_fec_eco2,bench_codeword_interval_cycles,17
cinclodes_fec_eco2,bench_degraded_from_ns,816
cinclodes_fec_eco2,bench_degraded_to_ns,1976
cinclodes_fec_eco2,bench_idle_from_ns,1082
cinclodes_fec_eco2,bench_idle_to_ns,4235
cinclodes_fec_eco2,bench_latency_cycles,119
cinclodes_fec_eco2,bench_workload_from_ns,482
cinclodes_fec_eco2,bench_workload_to_ns,1645
cinclodes_fec_eco2,cell_area_um2,5557.12
cinclodes_fec_eco2,core_area_um2,76135.1
cinclodes_fec_eco2,die_area_um2,77449.2
cinclodes_fec_eco2,excepted_endpoints,588
cinclodes_fec_eco2,exceptions,14
cinclodes_fec_eco2,hold_slack_ns,0.007311
cinclodes_fec_eco2,max_delays_ns,0.709
cinclodes_fec_eco2,period_ns,0.709
cinclodes_fec_eco2,power_mw,231.802
cinclodes_fec_eco2,setup_slack_ns,0.012615
cinclodes_fec_eco2,synth_cells,27675
cinclodes_fec_eco2,timed_endpoints,46225
cinclodes_fec_eco2,wire_length_um,335557
fec_decoder,bench_codeword_interval_cycles,17
fec_decoder,bench_degraded_from_ns,814
fec_decoder,bench_degraded_to_ns,1974
fec_decoder,bench_idle_from_ns,1082
fec_decoder,bench_idle_to_ns,4235
fec_decoder,bench_latency_cycles,119
fec_decoder,bench_workload_from_ns,482
fec_decoder,bench_workload_to_ns,1645
fec_decoder,cell_area_um2,6657.46
fec_decoder,core_area_um2,11186.2
fec_decoder,die_area_um2,11651.4
fec_decoder,excepted_endpoints,0
fec_decoder,exceptions,8
fec_decoder,hold_slack_ns,0.010594
fec_decoder,period_ns,0.709
fec_decoder,power_mw,33.6465
fec_decoder,setup_slack_ns,0.019878
fec_decoder,synth_cells,46679
fec_decoder,timed_endpoints,19664
fec_decoder,wire_length_um,276983

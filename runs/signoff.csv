name,figure,value
nazca_ppc,bench_call_latency_cycles,23
nazca_ppc,bench_clusters_per_kcycle,1000
nazca_ppc,cell_area_um2,687315
nazca_ppc,core_area_um2,7.16235e+06
nazca_ppc,die_area_um2,7.16235e+06
nazca_ppc,excepted_endpoints,3992
nazca_ppc,exceptions,18
nazca_ppc,hold_slack_ns,0.09786
nazca_ppc,max_delays_ns,10
nazca_ppc,period_ns,7.14
nazca_ppc,power_mw,143.325
nazca_ppc,setup_slack_ns,0.189903
nazca_ppc,synth_cells,19992
nazca_ppc,timed_endpoints,32158
nazca_ppc,wire_length_um,3.72917e+06
ppc_partition,bench_call_latency_cycles,23
ppc_partition,bench_clusters_per_kcycle,1000
ppc_partition,cell_area_um2,395670
ppc_partition,core_area_um2,1.37689e+06
ppc_partition,die_area_um2,1.39856e+06
ppc_partition,excepted_endpoints,1456
ppc_partition,exceptions,8
ppc_partition,hold_slack_ns,0.073685
ppc_partition,max_delays_ns,4
ppc_partition,period_ns,7.14
ppc_partition,power_mw,25.6617
ppc_partition,setup_slack_ns,0.530077
ppc_partition,synth_cells,16369
ppc_partition,timed_endpoints,16105
ppc_partition,wire_length_um,1.19668e+06
ppc_partition_eco,bench_call_latency_cycles,23
ppc_partition_eco,bench_clusters_per_kcycle,1000
ppc_partition_eco,cell_area_um2,395670
ppc_partition_eco,core_area_um2,1.37689e+06
ppc_partition_eco,die_area_um2,1.39856e+06
ppc_partition_eco,excepted_endpoints,1456
ppc_partition_eco,exceptions,8
ppc_partition_eco,hold_slack_ns,0.073767
ppc_partition_eco,max_delays_ns,4
ppc_partition_eco,period_ns,7.14
ppc_partition_eco,power_mw,26.2106
ppc_partition_eco,setup_slack_ns,0.530465
ppc_partition_eco,synth_cells,16387
ppc_partition_eco,timed_endpoints,16105
ppc_partition_eco,wire_length_um,1.19844e+06

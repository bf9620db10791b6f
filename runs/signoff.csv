name,figure,value
channel,bench_link_gbps,136.03
channel,cell_area_um2,2073.96
channel,core_area_um2,4288.74
channel,die_area_um2,4389.4
channel,excepted_endpoints,928
channel,exceptions,7
channel,hold_slack_ns,0.000739
channel,max_delays_ns,10.941
channel,multicycles,-1
channel,period_ns,0.941
channel,power_mw,6.40558
channel,setup_slack_ns,0.002636
channel,synth_cells,10799
channel,timed_endpoints,13334
channel,wire_length_um,68513.5
channel_1200,bench_link_gbps,153.66
channel_1200,cell_area_um2,2059.73
channel_1200,core_area_um2,4288.74
channel_1200,die_area_um2,4389.4
channel_1200,excepted_endpoints,928
channel_1200,exceptions,7
channel_1200,hold_slack_ns,0.004168
channel_1200,max_delays_ns,10.833
channel_1200,multicycles,-1
channel_1200,period_ns,0.833
channel_1200,power_mw,7.15365
channel_1200,setup_slack_ns,0.003741
channel_1200,synth_cells,10504
channel_1200,timed_endpoints,13334
channel_1200,wire_length_um,68146.5
channel_eco,bench_link_gbps,136.03
channel_eco,cell_area_um2,2041.67
channel_eco,core_area_um2,4288.74
channel_eco,die_area_um2,4389.4
channel_eco,excepted_endpoints,928
channel_eco,exceptions,7
channel_eco,hold_slack_ns,0.003545
channel_eco,max_delays_ns,10.941
channel_eco,multicycles,-1
channel_eco,period_ns,0.941
channel_eco,power_mw,6.78604
channel_eco,setup_slack_ns,0.004485
channel_eco,synth_cells,9864
channel_eco,timed_endpoints,14142
channel_eco,wire_length_um,68567.6
channel_spares,bench_link_gbps,136.03
channel_spares,cell_area_um2,2065.29
channel_spares,core_area_um2,4288.74
channel_spares,die_area_um2,4389.4
channel_spares,excepted_endpoints,928
channel_spares,exceptions,7
channel_spares,hold_slack_ns,0.003544
channel_spares,max_delays_ns,10.941
channel_spares,multicycles,-1
channel_spares,period_ns,0.941
channel_spares,power_mw,6.78683
channel_spares,setup_slack_ns,0.004486
channel_spares,synth_cells,9864
channel_spares,timed_endpoints,14142
channel_spares,wire_length_um,68683.3
whirligig,bench_link_gbps,136.03
whirligig,cell_area_um2,2755.01
whirligig,core_area_um2,31092.5
whirligig,die_area_um2,31778.3
whirligig,excepted_endpoints,1532
whirligig,exceptions,9
whirligig,hold_slack_ns,0.005955
whirligig,max_delays_ns,10.941
whirligig,multicycles,-1
whirligig,period_ns,0.941
whirligig,power_mw,58.393
whirligig,setup_slack_ns,0.004719
whirligig,synth_cells,14003
whirligig,timed_endpoints,21058
whirligig,wire_length_um,137765
whirligig_1200,bench_link_gbps,153.66
whirligig_1200,cell_area_um2,2761.83
whirligig_1200,core_area_um2,31092.5
whirligig_1200,die_area_um2,31778.3
whirligig_1200,excepted_endpoints,1532
whirligig_1200,exceptions,9
whirligig_1200,hold_slack_ns,0.004182
whirligig_1200,max_delays_ns,10.833
whirligig_1200,multicycles,-1
whirligig_1200,period_ns,0.833
whirligig_1200,power_mw,65.5538
whirligig_1200,setup_slack_ns,0.011132
whirligig_1200,synth_cells,14234
whirligig_1200,timed_endpoints,21058
whirligig_1200,wire_length_um,131858
whirligig_1200_clocks,bench_link_gbps,153.66
whirligig_1200_clocks,cell_area_um2,2760.43
whirligig_1200_clocks,core_area_um2,31092.5
whirligig_1200_clocks,die_area_um2,31778.3
whirligig_1200_clocks,excepted_endpoints,1532
whirligig_1200_clocks,exceptions,9
whirligig_1200_clocks,hold_slack_ns,0.00773
whirligig_1200_clocks,max_delays_ns,10.833
whirligig_1200_clocks,multicycles,-1
whirligig_1200_clocks,period_ns,0.833
whirligig_1200_clocks,power_mw,68.5337
whirligig_1200_clocks,setup_slack_ns,0.008283
whirligig_1200_clocks,synth_cells,14397
whirligig_1200_clocks,timed_endpoints,21058
whirligig_1200_clocks,wire_length_um,135207
whirligig_eco,bench_link_gbps,136.03
whirligig_eco,cell_area_um2,2717.01
whirligig_eco,core_area_um2,31092.5
whirligig_eco,die_area_um2,31778.3
whirligig_eco,excepted_endpoints,1532
whirligig_eco,exceptions,9
whirligig_eco,hold_slack_ns,0.005105
whirligig_eco,max_delays_ns,10.941
whirligig_eco,multicycles,-1
whirligig_eco,period_ns,0.941
whirligig_eco,power_mw,59.9117
whirligig_eco,setup_slack_ns,0.011084
whirligig_eco,synth_cells,14078
whirligig_eco,timed_endpoints,21058
whirligig_eco,wire_length_um,137101
whirligig_metal,bench_link_gbps,136.03
whirligig_metal,cell_area_um2,2747.81
whirligig_metal,core_area_um2,31092.5
whirligig_metal,die_area_um2,31778.3
whirligig_metal,excepted_endpoints,1532
whirligig_metal,exceptions,9
whirligig_metal,hold_slack_ns,0.005105
whirligig_metal,max_delays_ns,10.941
whirligig_metal,multicycles,-1
whirligig_metal,period_ns,0.941
whirligig_metal,power_mw,59.9238
whirligig_metal,setup_slack_ns,0.011084
whirligig_metal,synth_cells,14034
whirligig_metal,timed_endpoints,21058
whirligig_metal,wire_length_um,137665
whirligig_spares,bench_link_gbps,136.03
whirligig_spares,cell_area_um2,2747.81
whirligig_spares,core_area_um2,31092.5
whirligig_spares,die_area_um2,31778.3
whirligig_spares,excepted_endpoints,1532
whirligig_spares,exceptions,9
whirligig_spares,hold_slack_ns,0.005105
whirligig_spares,max_delays_ns,10.941
whirligig_spares,multicycles,-1
whirligig_spares,period_ns,0.941
whirligig_spares,power_mw,59.9152
whirligig_spares,setup_slack_ns,0.011084
whirligig_spares,synth_cells,14078
whirligig_spares,timed_endpoints,21058
whirligig_spares,wire_length_um,137271

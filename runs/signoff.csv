name,figure,value
channel,bench_link_gbps,136.03
channel,cell_area_um2,2069.54
channel,core_area_um2,4288.74
channel,die_area_um2,4389.4
channel,excepted_endpoints,928
channel,exceptions,7
channel,hold_slack_ns,0.003547
channel,max_delays_ns,10.941
channel,multicycles,-1
channel,period_ns,0.941
channel,power_mw,6.8834
channel,setup_slack_ns,0.004637
channel,synth_cells,9864
channel,timed_endpoints,14142
channel,wire_length_um,69222.9
whirligig,bench_link_gbps,136.03
whirligig,cell_area_um2,2716.08
whirligig,core_area_um2,31092.5
whirligig,die_area_um2,31778.3
whirligig,excepted_endpoints,1532
whirligig,exceptions,9
whirligig,hold_slack_ns,0.005096
whirligig,max_delays_ns,10.941
whirligig,multicycles,-1
whirligig,period_ns,0.941
whirligig,power_mw,79.864
whirligig,setup_slack_ns,0.011084
whirligig,synth_cells,13971
whirligig,timed_endpoints,21042
whirligig,wire_length_um,136984

name,figure,value
ftdmx,bench_frame_cycles,4666
ftdmx,bench_lanes,4
ftdmx,cell_area_um2,610496
ftdmx,core_area_um2,4.76795e+06
ftdmx,die_area_um2,4.81684e+06
ftdmx,excepted_endpoints,8
ftdmx,exceptions,8
ftdmx,frame_lane_cycles,18664
ftdmx,hold_slack_ns,0.044237
ftdmx,max_delays_ns,9.615
ftdmx,period_ns,9.615
ftdmx,power_mw,170.526
ftdmx,setup_slack_ns,0.019624
ftdmx,synth_cells,44274
ftdmx,timed_endpoints,44483
ftdmx,wire_length_um,4.47608e+06
ftdmx_b,bench_frame_cycles,4666
ftdmx_b,bench_lanes,4
ftdmx_b,cell_area_um2,589057
ftdmx_b,core_area_um2,4.6662e+06
ftdmx_b,die_area_um2,4.71467e+06
ftdmx_b,excepted_endpoints,8
ftdmx_b,exceptions,8
ftdmx_b,frame_lane_cycles,18664
ftdmx_b,hold_slack_ns,0.07235
ftdmx_b,max_delays_ns,9.615
ftdmx_b,period_ns,9.615
ftdmx_b,power_mw,169.156
ftdmx_b,setup_slack_ns,0.223702
ftdmx_b,synth_cells,44274
ftdmx_b,timed_endpoints,44483
ftdmx_b,wire_length_um,4.35487e+06
ftdmx_b_eco,bench_frame_cycles,4635
ftdmx_b_eco,bench_lanes,4
ftdmx_b_eco,cell_area_um2,599935
ftdmx_b_eco,core_area_um2,4.6662e+06
ftdmx_b_eco,die_area_um2,4.71467e+06
ftdmx_b_eco,eco_frame_lane_cycles,18540
ftdmx_b_eco,excepted_endpoints,12
ftdmx_b_eco,exceptions,8
ftdmx_b_eco,frame_lane_cycles,18540
ftdmx_b_eco,hold_slack_ns,0.072368
ftdmx_b_eco,max_delays_ns,9.615
ftdmx_b_eco,period_ns,9.615
ftdmx_b_eco,power_mw,169.728
ftdmx_b_eco,setup_slack_ns,0.467744
ftdmx_b_eco,synth_cells,44777
ftdmx_b_eco,timed_endpoints,45015
ftdmx_b_eco,wire_length_um,4.46196e+06
ftdmx_eco,bench_frame_cycles,4635
ftdmx_eco,bench_lanes,4
ftdmx_eco,cell_area_um2,620504
ftdmx_eco,core_area_um2,4.76795e+06
ftdmx_eco,die_area_um2,4.81684e+06
ftdmx_eco,eco_frame_lane_cycles,18540
ftdmx_eco,excepted_endpoints,8
ftdmx_eco,exceptions,8
ftdmx_eco,frame_lane_cycles,18540
ftdmx_eco,hold_slack_ns,0.026491
ftdmx_eco,max_delays_ns,9.615
ftdmx_eco,period_ns,9.615
ftdmx_eco,power_mw,171.547
ftdmx_eco,setup_slack_ns,0.126078
ftdmx_eco,synth_cells,44777
ftdmx_eco,timed_endpoints,45013
ftdmx_eco,wire_length_um,4.65313e+06

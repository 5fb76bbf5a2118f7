name,figure,value
ftdmx,bench_frame_cycles,4666
ftdmx,bench_lanes,4
ftdmx,cell_area_um2,588307
ftdmx,core_area_um2,4.84151e+06
ftdmx,die_area_um2,4.89078e+06
ftdmx,excepted_endpoints,8
ftdmx,exceptions,8
ftdmx,frame_lane_cycles,18664
ftdmx,hold_slack_ns,0.024795
ftdmx,max_delays_ns,9.615
ftdmx,period_ns,9.615
ftdmx,power_mw,168.355
ftdmx,setup_slack_ns,0.492078
ftdmx,synth_cells,44274
ftdmx,timed_endpoints,44483
ftdmx,wire_length_um,4.31553e+06
ftdmx_b,bench_frame_cycles,4666
ftdmx_b,bench_lanes,4
ftdmx_b,cell_area_um2,589513
ftdmx_b,core_area_um2,4.66572e+06
ftdmx_b,die_area_um2,4.71427e+06
ftdmx_b,excepted_endpoints,8
ftdmx_b,exceptions,8
ftdmx_b,frame_lane_cycles,18664
ftdmx_b,hold_slack_ns,0.067546
ftdmx_b,max_delays_ns,9.615
ftdmx_b,period_ns,9.615
ftdmx_b,power_mw,168.777
ftdmx_b,setup_slack_ns,0.473531
ftdmx_b,synth_cells,44274
ftdmx_b,timed_endpoints,44483
ftdmx_b,wire_length_um,4.24151e+06

name,figure,value
sigchk_cam,bench_pixels_per_clock,2
sigchk_cam,bench_stream_end_ns,3.78056e+06
sigchk_cam,bench_stream_start_ns,17317
sigchk_cam,cell_area_um2,492298
sigchk_cam,core_area_um2,1.28317e+06
sigchk_cam,die_area_um2,1.29254e+06
sigchk_cam,excepted_endpoints,9039
sigchk_cam,exceptions,13
sigchk_cam,hold_slack_ns,0.066632
sigchk_cam,max_delays_ns,27.692
sigchk_cam,period_ns,10
sigchk_cam,power_mw,32.9401
sigchk_cam,setup_slack_ns,0.47114
sigchk_cam,synth_cells,20805
sigchk_cam,timed_endpoints,26452
sigchk_cam,wire_length_um,1.52835e+06

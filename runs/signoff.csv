name,figure,value
sigchk_cam,bench_pixels_per_clock,2
sigchk_cam,cell_area_um2,504922
sigchk_cam,core_area_um2,1.27978e+06
sigchk_cam,die_area_um2,1.28915e+06
sigchk_cam,excepted_endpoints,9159
sigchk_cam,exceptions,13
sigchk_cam,hold_slack_ns,0.067913
sigchk_cam,max_delays_ns,27.692
sigchk_cam,period_ns,10
sigchk_cam,power_mw,34.4349
sigchk_cam,setup_slack_ns,0.388409
sigchk_cam,synth_cells,21152
sigchk_cam,timed_endpoints,26800
sigchk_cam,wire_length_um,1.53892e+06
sigchk_cam_eco,bench_pixels_per_clock,2
sigchk_cam_eco,cell_area_um2,505517
sigchk_cam_eco,core_area_um2,1.27978e+06
sigchk_cam_eco,die_area_um2,1.28915e+06
sigchk_cam_eco,excepted_endpoints,9063
sigchk_cam_eco,exceptions,13
sigchk_cam_eco,hold_slack_ns,0.074882
sigchk_cam_eco,max_delays_ns,27.692
sigchk_cam_eco,period_ns,10
sigchk_cam_eco,power_mw,33.9611
sigchk_cam_eco,setup_slack_ns,0.529794
sigchk_cam_eco,synth_cells,20882
sigchk_cam_eco,timed_endpoints,26512
sigchk_cam_eco,wire_length_um,1.63258e+06
sigchk_top,bench_pixels_per_clock,2
sigchk_top,bench_stream_end_ns,3.78236e+06
sigchk_top,bench_stream_start_ns,19117
sigchk_top,cell_area_um2,963945
sigchk_top,core_area_um2,6.9569e+06
sigchk_top,die_area_um2,6.9936e+06
sigchk_top,excepted_endpoints,6152
sigchk_top,exceptions,24
sigchk_top,hold_slack_ns,0.082079
sigchk_top,max_delays_ns,53.076
sigchk_top,period_ns,10
sigchk_top,power_mw,166.595
sigchk_top,setup_slack_ns,0.354186
sigchk_top,synth_cells,41258
sigchk_top,timed_endpoints,35197
sigchk_top,wire_length_um,3.45746e+06
sigchk_top_eco,bench_pixels_per_clock,2
sigchk_top_eco,bench_stream_end_ns,3.78056e+06
sigchk_top_eco,bench_stream_start_ns,17317
sigchk_top_eco,cell_area_um2,955801
sigchk_top_eco,core_area_um2,6.9569e+06
sigchk_top_eco,die_area_um2,6.9936e+06
sigchk_top_eco,excepted_endpoints,6418
sigchk_top_eco,exceptions,25
sigchk_top_eco,hold_slack_ns,0.098927
sigchk_top_eco,max_delays_ns,53.076
sigchk_top_eco,period_ns,10
sigchk_top_eco,power_mw,164.546
sigchk_top_eco,setup_slack_ns,0.277618
sigchk_top_eco,synth_cells,41283
sigchk_top_eco,timed_endpoints,35402
sigchk_top_eco,wire_length_um,3.47884e+06

name,figure,value
dms_eye,bench_analysis_cycles,2.02222e+06
dms_eye,bench_feature_cycles,16
dms_eye,bench_fit_cycles,6166
dms_eye,bench_tail_cycles,2894
dms_eye,bench_turn_cycles,6204
dms_eye,cell_area_um2,932935
dms_eye,core_area_um2,5.07901e+06
dms_eye,die_area_um2,5.1881e+06
dms_eye,excepted_endpoints,17932
dms_eye,exceptions,17
dms_eye,hold_slack_ns,0.091085
dms_eye,max_delays_ns,58.695
dms_eye,period_ns,8.695
dms_eye,power_mw,5.5524
dms_eye,setup_slack_ns,0.655627
dms_eye,synth_cells,36823
dms_eye,timed_endpoints,48146
dms_eye,wire_length_um,3.07716e+06
dms_eye-bias,bench_analysis_cycles,2.02222e+06
dms_eye-bias,bench_feature_cycles,16
dms_eye-bias,bench_fit_cycles,6166
dms_eye-bias,bench_tail_cycles,2894
dms_eye-bias,bench_turn_cycles,6204
dms_eye-bias,cell_area_um2,936530
dms_eye-bias,core_area_um2,5.07901e+06
dms_eye-bias,die_area_um2,5.1881e+06
dms_eye-bias,excepted_endpoints,17996
dms_eye-bias,exceptions,17
dms_eye-bias,hold_slack_ns,0.091317
dms_eye-bias,max_delays_ns,58.695
dms_eye-bias,period_ns,8.695
dms_eye-bias,power_mw,5.55757
dms_eye-bias,setup_slack_ns,0.6686
dms_eye-bias,synth_cells,37120
dms_eye-bias,timed_endpoints,48114
dms_eye-bias,wire_length_um,3.14531e+06
dms_eye-glint,bench_analysis_cycles,2.02222e+06
dms_eye-glint,bench_feature_cycles,16
dms_eye-glint,bench_fit_cycles,6166
dms_eye-glint,bench_tail_cycles,2894
dms_eye-glint,bench_turn_cycles,6204
dms_eye-glint,cell_area_um2,934675
dms_eye-glint,core_area_um2,5.07901e+06
dms_eye-glint,die_area_um2,5.1881e+06
dms_eye-glint,excepted_endpoints,17964
dms_eye-glint,exceptions,17
dms_eye-glint,hold_slack_ns,0.091341
dms_eye-glint,max_delays_ns,58.695
dms_eye-glint,period_ns,8.695
dms_eye-glint,power_mw,5.55529
dms_eye-glint,setup_slack_ns,0.665451
dms_eye-glint,synth_cells,36921
dms_eye-glint,timed_endpoints,48130
dms_eye-glint,wire_length_um,3.11802e+06

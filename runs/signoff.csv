name,figure,value
dms_eye,bench_analysis_cycles,2.02222e+06
dms_eye,bench_feature_cycles,16
dms_eye,bench_fit_cycles,6166
dms_eye,bench_tail_cycles,2894
dms_eye,bench_turn_cycles,6204
dms_eye,cell_area_um2,893623
dms_eye,core_area_um2,5.07901e+06
dms_eye,die_area_um2,5.1881e+06
dms_eye,excepted_endpoints,1210
dms_eye,exceptions,18
dms_eye,hold_slack_ns,0.015573
dms_eye,max_delays_ns,58.695
dms_eye,period_ns,8.695
dms_eye,power_mw,32.0095
dms_eye,setup_slack_ns,0.903867
dms_eye,synth_cells,37164
dms_eye,timed_endpoints,39619
dms_eye,wire_length_um,2.95113e+06
dms_eye-bias,bench_analysis_cycles,2.02222e+06
dms_eye-bias,bench_feature_cycles,16
dms_eye-bias,bench_fit_cycles,6166
dms_eye-bias,bench_tail_cycles,2894
dms_eye-bias,bench_turn_cycles,6204
dms_eye-bias,cell_area_um2,896771
dms_eye-bias,core_area_um2,5.07901e+06
dms_eye-bias,die_area_um2,5.1881e+06
dms_eye-bias,excepted_endpoints,1274
dms_eye-bias,exceptions,18
dms_eye-bias,hold_slack_ns,0.015573
dms_eye-bias,max_delays_ns,58.695
dms_eye-bias,period_ns,8.695
dms_eye-bias,power_mw,32.019
dms_eye-bias,setup_slack_ns,0.904816
dms_eye-bias,synth_cells,37473
dms_eye-bias,timed_endpoints,39619
dms_eye-bias,wire_length_um,3.01172e+06
dms_eye-glint,bench_analysis_cycles,2.02222e+06
dms_eye-glint,bench_feature_cycles,16
dms_eye-glint,bench_fit_cycles,6166
dms_eye-glint,bench_tail_cycles,2894
dms_eye-glint,bench_turn_cycles,6204
dms_eye-glint,cell_area_um2,895098
dms_eye-glint,core_area_um2,5.07901e+06
dms_eye-glint,die_area_um2,5.1881e+06
dms_eye-glint,excepted_endpoints,1242
dms_eye-glint,exceptions,18
dms_eye-glint,hold_slack_ns,0.015573
dms_eye-glint,max_delays_ns,58.695
dms_eye-glint,period_ns,8.695
dms_eye-glint,power_mw,32.015
dms_eye-glint,setup_slack_ns,0.903866
dms_eye-glint,synth_cells,37520
dms_eye-glint,timed_endpoints,39619
dms_eye-glint,wire_length_um,2.98654e+06

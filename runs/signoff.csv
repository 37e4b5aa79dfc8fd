name,figure,value
dms_eye,bench_analysis_cycles,2.02222e+06
dms_eye,bench_feature_cycles,16
dms_eye,bench_fit_cycles,6166
dms_eye,bench_tail_cycles,2894
dms_eye,bench_turn_cycles,6204
dms_eye,cell_area_um2,936163
dms_eye,core_area_um2,5.07901e+06
dms_eye,die_area_um2,5.1881e+06
dms_eye,excepted_endpoints,18308
dms_eye,exceptions,17
dms_eye,hold_slack_ns,0.048531
dms_eye,max_delays_ns,58.695
dms_eye,period_ns,8.695
dms_eye,power_mw,5.41915
dms_eye,setup_slack_ns,0.968453
dms_eye,synth_cells,36823
dms_eye,timed_endpoints,49462
dms_eye,wire_length_um,3.10437e+06
dms_eye-bias,bench_analysis_cycles,2.02222e+06
dms_eye-bias,bench_feature_cycles,16
dms_eye-bias,bench_fit_cycles,6166
dms_eye-bias,bench_tail_cycles,2894
dms_eye-bias,bench_turn_cycles,6204
dms_eye-bias,cell_area_um2,939750
dms_eye-bias,core_area_um2,5.07901e+06
dms_eye-bias,die_area_um2,5.1881e+06
dms_eye-bias,excepted_endpoints,18372
dms_eye-bias,exceptions,17
dms_eye-bias,hold_slack_ns,0.048548
dms_eye-bias,max_delays_ns,58.695
dms_eye-bias,period_ns,8.695
dms_eye-bias,power_mw,5.42517
dms_eye-bias,setup_slack_ns,0.938024
dms_eye-bias,synth_cells,37120
dms_eye-bias,timed_endpoints,49430
dms_eye-bias,wire_length_um,3.17665e+06
dms_eye-closure,bench_analysis_cycles,2.02222e+06
dms_eye-closure,bench_feature_cycles,16
dms_eye-closure,bench_fit_cycles,6166
dms_eye-closure,bench_tail_cycles,2894
dms_eye-closure,bench_turn_cycles,6204
dms_eye-closure,cell_area_um2,939750
dms_eye-closure,core_area_um2,5.07901e+06
dms_eye-closure,die_area_um2,5.1881e+06
dms_eye-closure,excepted_endpoints,18376
dms_eye-closure,exceptions,17
dms_eye-closure,hold_slack_ns,0.048548
dms_eye-closure,max_delays_ns,58.695
dms_eye-closure,period_ns,8.695
dms_eye-closure,power_mw,5.43726
dms_eye-closure,setup_slack_ns,0.093486
dms_eye-closure,synth_cells,37157
dms_eye-closure,timed_endpoints,49430
dms_eye-closure,wire_length_um,3.20256e+06
dms_eye-glint,bench_analysis_cycles,2.02222e+06
dms_eye-glint,bench_feature_cycles,16
dms_eye-glint,bench_fit_cycles,6166
dms_eye-glint,bench_tail_cycles,2894
dms_eye-glint,bench_turn_cycles,6204
dms_eye-glint,cell_area_um2,937903
dms_eye-glint,core_area_um2,5.07901e+06
dms_eye-glint,die_area_um2,5.1881e+06
dms_eye-glint,excepted_endpoints,18340
dms_eye-glint,exceptions,17
dms_eye-glint,hold_slack_ns,0.048548
dms_eye-glint,max_delays_ns,58.695
dms_eye-glint,period_ns,8.695
dms_eye-glint,power_mw,5.42345
dms_eye-glint,setup_slack_ns,0.968454
dms_eye-glint,synth_cells,36921
dms_eye-glint,timed_endpoints,49446
dms_eye-glint,wire_length_um,3.15196e+06
dms_eye_135,bench_analysis_cycles,2.02222e+06
dms_eye_135,bench_feature_cycles,16
dms_eye_135,bench_fit_cycles,6166
dms_eye_135,bench_tail_cycles,2894
dms_eye_135,bench_turn_cycles,6204
dms_eye_135,cell_area_um2,936965
dms_eye_135,core_area_um2,5.07901e+06
dms_eye_135,die_area_um2,5.1881e+06
dms_eye_135,excepted_endpoints,18418
dms_eye_135,exceptions,17
dms_eye_135,hold_slack_ns,0.066882
dms_eye_135,max_delays_ns,57.407
dms_eye_135,period_ns,7.407
dms_eye_135,power_mw,6.37969
dms_eye_135,setup_slack_ns,0.237375
dms_eye_135,synth_cells,36920
dms_eye_135,timed_endpoints,49847
dms_eye_135,wire_length_um,3.03225e+06
dms_eye_135-bias,bench_analysis_cycles,2.02222e+06
dms_eye_135-bias,bench_feature_cycles,16
dms_eye_135-bias,bench_fit_cycles,6166
dms_eye_135-bias,bench_tail_cycles,2894
dms_eye_135-bias,bench_turn_cycles,6204
dms_eye_135-bias,cell_area_um2,940538
dms_eye_135-bias,core_area_um2,5.07901e+06
dms_eye_135-bias,die_area_um2,5.1881e+06
dms_eye_135-bias,excepted_endpoints,18482
dms_eye_135-bias,exceptions,17
dms_eye_135-bias,hold_slack_ns,0.066933
dms_eye_135-bias,max_delays_ns,57.407
dms_eye_135-bias,period_ns,7.407
dms_eye_135-bias,power_mw,6.38883
dms_eye_135-bias,setup_slack_ns,0.237375
dms_eye_135-bias,synth_cells,37096
dms_eye_135-bias,timed_endpoints,49815
dms_eye_135-bias,wire_length_um,3.09907e+06
dms_eye_135-closure,bench_analysis_cycles,2.02222e+06
dms_eye_135-closure,bench_feature_cycles,16
dms_eye_135-closure,bench_fit_cycles,6166
dms_eye_135-closure,bench_tail_cycles,2894
dms_eye_135-closure,bench_turn_cycles,6204
dms_eye_135-closure,cell_area_um2,940538
dms_eye_135-closure,core_area_um2,5.07901e+06
dms_eye_135-closure,die_area_um2,5.1881e+06
dms_eye_135-closure,excepted_endpoints,18486
dms_eye_135-closure,exceptions,17
dms_eye_135-closure,hold_slack_ns,0.066933
dms_eye_135-closure,max_delays_ns,57.407
dms_eye_135-closure,period_ns,7.407
dms_eye_135-closure,power_mw,6.39351
dms_eye_135-closure,setup_slack_ns,0.047263
dms_eye_135-closure,synth_cells,37398
dms_eye_135-closure,timed_endpoints,49815
dms_eye_135-closure,wire_length_um,3.11645e+06
dms_eye_135-glint,bench_analysis_cycles,2.02222e+06
dms_eye_135-glint,bench_feature_cycles,16
dms_eye_135-glint,bench_fit_cycles,6166
dms_eye_135-glint,bench_tail_cycles,2894
dms_eye_135-glint,bench_turn_cycles,6204
dms_eye_135-glint,cell_area_um2,938698
dms_eye_135-glint,core_area_um2,5.07901e+06
dms_eye_135-glint,die_area_um2,5.1881e+06
dms_eye_135-glint,excepted_endpoints,18450
dms_eye_135-glint,exceptions,17
dms_eye_135-glint,hold_slack_ns,0.066933
dms_eye_135-glint,max_delays_ns,57.407
dms_eye_135-glint,period_ns,7.407
dms_eye_135-glint,power_mw,6.38607
dms_eye_135-glint,setup_slack_ns,0.237375
dms_eye_135-glint,synth_cells,36963
dms_eye_135-glint,timed_endpoints,49831
dms_eye_135-glint,wire_length_um,3.07629e+06
dms_eye_compact,bench_analysis_cycles,2.02222e+06
dms_eye_compact,bench_feature_cycles,16
dms_eye_compact,bench_fit_cycles,6166
dms_eye_compact,bench_tail_cycles,2894
dms_eye_compact,bench_turn_cycles,6204
dms_eye_compact,cell_area_um2,943227
dms_eye_compact,core_area_um2,3.795e+06
dms_eye_compact,die_area_um2,3.88941e+06
dms_eye_compact,excepted_endpoints,18310
dms_eye_compact,exceptions,17
dms_eye_compact,hold_slack_ns,0.070573
dms_eye_compact,max_delays_ns,58.695
dms_eye_compact,period_ns,8.695
dms_eye_compact,power_mw,5.61807
dms_eye_compact,setup_slack_ns,0.957281
dms_eye_compact,synth_cells,36823
dms_eye_compact,timed_endpoints,49469
dms_eye_compact,wire_length_um,3.25616e+06
dms_eye_compact-bias,bench_analysis_cycles,2.02222e+06
dms_eye_compact-bias,bench_feature_cycles,16
dms_eye_compact-bias,bench_fit_cycles,6166
dms_eye_compact-bias,bench_tail_cycles,2894
dms_eye_compact-bias,bench_turn_cycles,6204
dms_eye_compact-bias,cell_area_um2,946814
dms_eye_compact-bias,core_area_um2,3.795e+06
dms_eye_compact-bias,die_area_um2,3.88941e+06
dms_eye_compact-bias,excepted_endpoints,18374
dms_eye_compact-bias,exceptions,17
dms_eye_compact-bias,hold_slack_ns,0.071675
dms_eye_compact-bias,max_delays_ns,58.695
dms_eye_compact-bias,period_ns,8.695
dms_eye_compact-bias,power_mw,5.62379
dms_eye_compact-bias,setup_slack_ns,0.957279
dms_eye_compact-bias,synth_cells,37120
dms_eye_compact-bias,timed_endpoints,49437
dms_eye_compact-bias,wire_length_um,3.31409e+06
dms_eye_compact-closure,bench_analysis_cycles,2.02222e+06
dms_eye_compact-closure,bench_feature_cycles,16
dms_eye_compact-closure,bench_fit_cycles,6166
dms_eye_compact-closure,bench_tail_cycles,2894
dms_eye_compact-closure,bench_turn_cycles,6204
dms_eye_compact-closure,cell_area_um2,946814
dms_eye_compact-closure,core_area_um2,3.795e+06
dms_eye_compact-closure,die_area_um2,3.88941e+06
dms_eye_compact-closure,excepted_endpoints,18378
dms_eye_compact-closure,exceptions,17
dms_eye_compact-closure,hold_slack_ns,0.073405
dms_eye_compact-closure,max_delays_ns,58.695
dms_eye_compact-closure,period_ns,8.695
dms_eye_compact-closure,power_mw,5.63073
dms_eye_compact-closure,setup_slack_ns,0.230195
dms_eye_compact-closure,synth_cells,37157
dms_eye_compact-closure,timed_endpoints,49437
dms_eye_compact-closure,wire_length_um,3.33195e+06
dms_eye_compact-glint,bench_analysis_cycles,2.02222e+06
dms_eye_compact-glint,bench_feature_cycles,16
dms_eye_compact-glint,bench_fit_cycles,6166
dms_eye_compact-glint,bench_tail_cycles,2894
dms_eye_compact-glint,bench_turn_cycles,6204
dms_eye_compact-glint,cell_area_um2,944967
dms_eye_compact-glint,core_area_um2,3.795e+06
dms_eye_compact-glint,die_area_um2,3.88941e+06
dms_eye_compact-glint,excepted_endpoints,18342
dms_eye_compact-glint,exceptions,17
dms_eye_compact-glint,hold_slack_ns,0.070935
dms_eye_compact-glint,max_delays_ns,58.695
dms_eye_compact-glint,period_ns,8.695
dms_eye_compact-glint,power_mw,5.61979
dms_eye_compact-glint,setup_slack_ns,0.957279
dms_eye_compact-glint,synth_cells,36921
dms_eye_compact-glint,timed_endpoints,49453
dms_eye_compact-glint,wire_length_um,3.28787e+06

name,figure,value
dms_eye,bench_analysis_cycles,2.02222e+06
dms_eye,bench_feature_cycles,16
dms_eye,bench_fit_cycles,6166
dms_eye,bench_tail_cycles,2894
dms_eye,bench_turn_cycles,6204
dms_eye,cell_area_um2,941088
dms_eye,core_area_um2,5.07901e+06
dms_eye,die_area_um2,5.1881e+06
dms_eye,excepted_endpoints,18304
dms_eye,exceptions,17
dms_eye,hold_slack_ns,0.097707
dms_eye,max_delays_ns,58.695
dms_eye,period_ns,8.695
dms_eye,power_mw,5.49586
dms_eye,setup_slack_ns,0.885354
dms_eye,synth_cells,36801
dms_eye,timed_endpoints,49448
dms_eye,wire_length_um,3.08463e+06
dms_eye-bias,bench_analysis_cycles,2.02222e+06
dms_eye-bias,bench_feature_cycles,16
dms_eye-bias,bench_fit_cycles,6166
dms_eye-bias,bench_tail_cycles,2894
dms_eye-bias,bench_turn_cycles,6204
dms_eye-bias,cell_area_um2,944660
dms_eye-bias,core_area_um2,5.07901e+06
dms_eye-bias,die_area_um2,5.1881e+06
dms_eye-bias,excepted_endpoints,18368
dms_eye-bias,exceptions,17
dms_eye-bias,hold_slack_ns,0.098148
dms_eye-bias,max_delays_ns,58.695
dms_eye-bias,period_ns,8.695
dms_eye-bias,power_mw,5.50282
dms_eye-bias,setup_slack_ns,0.883958
dms_eye-bias,synth_cells,37075
dms_eye-bias,timed_endpoints,49416
dms_eye-bias,wire_length_um,3.15505e+06
dms_eye-closure,bench_analysis_cycles,2.02222e+06
dms_eye-closure,bench_feature_cycles,16
dms_eye-closure,bench_fit_cycles,6166
dms_eye-closure,bench_tail_cycles,2894
dms_eye-closure,bench_turn_cycles,6204
dms_eye-closure,cell_area_um2,944660
dms_eye-closure,core_area_um2,5.07901e+06
dms_eye-closure,die_area_um2,5.1881e+06
dms_eye-closure,excepted_endpoints,18372
dms_eye-closure,exceptions,17
dms_eye-closure,hold_slack_ns,0.099704
dms_eye-closure,max_delays_ns,58.695
dms_eye-closure,period_ns,8.695
dms_eye-closure,power_mw,5.50872
dms_eye-closure,setup_slack_ns,0.399111
dms_eye-closure,synth_cells,37092
dms_eye-closure,timed_endpoints,49416
dms_eye-closure,wire_length_um,3.17588e+06
dms_eye-glint,bench_analysis_cycles,2.02222e+06
dms_eye-glint,bench_feature_cycles,16
dms_eye-glint,bench_fit_cycles,6166
dms_eye-glint,bench_tail_cycles,2894
dms_eye-glint,bench_turn_cycles,6204
dms_eye-glint,cell_area_um2,942820
dms_eye-glint,core_area_um2,5.07901e+06
dms_eye-glint,die_area_um2,5.1881e+06
dms_eye-glint,excepted_endpoints,18336
dms_eye-glint,exceptions,17
dms_eye-glint,hold_slack_ns,0.097932
dms_eye-glint,max_delays_ns,58.695
dms_eye-glint,period_ns,8.695
dms_eye-glint,power_mw,5.4993
dms_eye-glint,setup_slack_ns,0.884548
dms_eye-glint,synth_cells,37020
dms_eye-glint,timed_endpoints,49432
dms_eye-glint,wire_length_um,3.12657e+06
dms_eye_135,bench_analysis_cycles,2.02222e+06
dms_eye_135,bench_feature_cycles,16
dms_eye_135,bench_fit_cycles,6166
dms_eye_135,bench_tail_cycles,2894
dms_eye_135,bench_turn_cycles,6204
dms_eye_135,cell_area_um2,942256
dms_eye_135,core_area_um2,5.07901e+06
dms_eye_135,die_area_um2,5.1881e+06
dms_eye_135,excepted_endpoints,18412
dms_eye_135,exceptions,17
dms_eye_135,hold_slack_ns,0.093808
dms_eye_135,max_delays_ns,57.407
dms_eye_135,period_ns,7.407
dms_eye_135,power_mw,6.41526
dms_eye_135,setup_slack_ns,0.295187
dms_eye_135,synth_cells,37280
dms_eye_135,timed_endpoints,49826
dms_eye_135,wire_length_um,3.05595e+06
dms_eye_135-bias,bench_analysis_cycles,2.02222e+06
dms_eye_135-bias,bench_feature_cycles,16
dms_eye_135-bias,bench_fit_cycles,6166
dms_eye_135-bias,bench_tail_cycles,2894
dms_eye_135-bias,bench_turn_cycles,6204
dms_eye_135-bias,cell_area_um2,945836
dms_eye_135-bias,core_area_um2,5.07901e+06
dms_eye_135-bias,die_area_um2,5.1881e+06
dms_eye_135-bias,excepted_endpoints,18476
dms_eye_135-bias,exceptions,17
dms_eye_135-bias,hold_slack_ns,0.083757
dms_eye_135-bias,max_delays_ns,57.407
dms_eye_135-bias,period_ns,7.407
dms_eye_135-bias,power_mw,6.42286
dms_eye_135-bias,setup_slack_ns,0.221151
dms_eye_135-bias,synth_cells,37133
dms_eye_135-bias,timed_endpoints,49794
dms_eye_135-bias,wire_length_um,3.11587e+06
dms_eye_135-closure,bench_analysis_cycles,2.02222e+06
dms_eye_135-closure,bench_feature_cycles,16
dms_eye_135-closure,bench_fit_cycles,6166
dms_eye_135-closure,bench_tail_cycles,2894
dms_eye_135-closure,bench_turn_cycles,6204
dms_eye_135-closure,cell_area_um2,945836
dms_eye_135-closure,core_area_um2,5.07901e+06
dms_eye_135-closure,die_area_um2,5.1881e+06
dms_eye_135-closure,excepted_endpoints,18480
dms_eye_135-closure,exceptions,17
dms_eye_135-closure,hold_slack_ns,0.084292
dms_eye_135-closure,max_delays_ns,57.407
dms_eye_135-closure,period_ns,7.407
dms_eye_135-closure,power_mw,6.4316
dms_eye_135-closure,setup_slack_ns,0.134955
dms_eye_135-closure,synth_cells,37310
dms_eye_135-closure,timed_endpoints,49794
dms_eye_135-closure,wire_length_um,3.13094e+06
dms_eye_135-glint,bench_analysis_cycles,2.02222e+06
dms_eye_135-glint,bench_feature_cycles,16
dms_eye_135-glint,bench_fit_cycles,6166
dms_eye_135-glint,bench_tail_cycles,2894
dms_eye_135-glint,bench_turn_cycles,6204
dms_eye_135-glint,cell_area_um2,943989
dms_eye_135-glint,core_area_um2,5.07901e+06
dms_eye_135-glint,die_area_um2,5.1881e+06
dms_eye_135-glint,excepted_endpoints,18444
dms_eye_135-glint,exceptions,17
dms_eye_135-glint,hold_slack_ns,0.083607
dms_eye_135-glint,max_delays_ns,57.407
dms_eye_135-glint,period_ns,7.407
dms_eye_135-glint,power_mw,6.42121
dms_eye_135-glint,setup_slack_ns,0.219922
dms_eye_135-glint,synth_cells,37025
dms_eye_135-glint,timed_endpoints,49810
dms_eye_135-glint,wire_length_um,3.09448e+06
dms_eye_compact,bench_analysis_cycles,2.02222e+06
dms_eye_compact,bench_feature_cycles,16
dms_eye_compact,bench_fit_cycles,6166
dms_eye_compact,bench_tail_cycles,2894
dms_eye_compact,bench_turn_cycles,6204
dms_eye_compact,cell_area_um2,941425
dms_eye_compact,core_area_um2,3.795e+06
dms_eye_compact,die_area_um2,3.88941e+06
dms_eye_compact,excepted_endpoints,18314
dms_eye_compact,exceptions,17
dms_eye_compact,hold_slack_ns,0.057632
dms_eye_compact,max_delays_ns,58.695
dms_eye_compact,period_ns,8.695
dms_eye_compact,power_mw,5.5287
dms_eye_compact,setup_slack_ns,0.919154
dms_eye_compact,synth_cells,36801
dms_eye_compact,timed_endpoints,49483
dms_eye_compact,wire_length_um,3.22814e+06
dms_eye_compact-bias,bench_analysis_cycles,2.02222e+06
dms_eye_compact-bias,bench_feature_cycles,16
dms_eye_compact-bias,bench_fit_cycles,6166
dms_eye_compact-bias,bench_tail_cycles,2894
dms_eye_compact-bias,bench_turn_cycles,6204
dms_eye_compact-bias,cell_area_um2,944990
dms_eye_compact-bias,core_area_um2,3.795e+06
dms_eye_compact-bias,die_area_um2,3.88941e+06
dms_eye_compact-bias,excepted_endpoints,18378
dms_eye_compact-bias,exceptions,17
dms_eye_compact-bias,hold_slack_ns,0.057606
dms_eye_compact-bias,max_delays_ns,58.695
dms_eye_compact-bias,period_ns,8.695
dms_eye_compact-bias,power_mw,5.53506
dms_eye_compact-bias,setup_slack_ns,0.919154
dms_eye_compact-bias,synth_cells,37075
dms_eye_compact-bias,timed_endpoints,49451
dms_eye_compact-bias,wire_length_um,3.29616e+06
dms_eye_compact-closure,bench_analysis_cycles,2.02222e+06
dms_eye_compact-closure,bench_feature_cycles,16
dms_eye_compact-closure,bench_fit_cycles,6166
dms_eye_compact-closure,bench_tail_cycles,2894
dms_eye_compact-closure,bench_turn_cycles,6204
dms_eye_compact-closure,cell_area_um2,944990
dms_eye_compact-closure,core_area_um2,3.795e+06
dms_eye_compact-closure,die_area_um2,3.88941e+06
dms_eye_compact-closure,excepted_endpoints,18382
dms_eye_compact-closure,exceptions,17
dms_eye_compact-closure,hold_slack_ns,0.057285
dms_eye_compact-closure,max_delays_ns,58.695
dms_eye_compact-closure,period_ns,8.695
dms_eye_compact-closure,power_mw,5.53848
dms_eye_compact-closure,setup_slack_ns,0.56375
dms_eye_compact-closure,synth_cells,37092
dms_eye_compact-closure,timed_endpoints,49451
dms_eye_compact-closure,wire_length_um,3.31277e+06
dms_eye_compact-glint,bench_analysis_cycles,2.02222e+06
dms_eye_compact-glint,bench_feature_cycles,16
dms_eye_compact-glint,bench_fit_cycles,6166
dms_eye_compact-glint,bench_tail_cycles,2894
dms_eye_compact-glint,bench_turn_cycles,6204
dms_eye_compact-glint,cell_area_um2,943151
dms_eye_compact-glint,core_area_um2,3.795e+06
dms_eye_compact-glint,die_area_um2,3.88941e+06
dms_eye_compact-glint,excepted_endpoints,18346
dms_eye_compact-glint,exceptions,17
dms_eye_compact-glint,hold_slack_ns,0.057786
dms_eye_compact-glint,max_delays_ns,58.695
dms_eye_compact-glint,period_ns,8.695
dms_eye_compact-glint,power_mw,5.53222
dms_eye_compact-glint,setup_slack_ns,0.919154
dms_eye_compact-glint,synth_cells,37020
dms_eye_compact-glint,timed_endpoints,49467
dms_eye_compact-glint,wire_length_um,3.26629e+06

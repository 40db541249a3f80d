name,figure,value
chubut_ddc,bench_deskew_latency_cycles,11.67
chubut_ddc,bench_drift_residual_db,-55.4
chubut_ddc,bench_latency_ns,8026.8
chubut_ddc,bench_latency_spread_cycles,0
chubut_ddc,bench_lms_lane_quarter_residual_db,-46.1
chubut_ddc,bench_lms_realign_residual_db,-46.4
chubut_ddc,bench_lms_spur_below_residual_db,-46.9
chubut_ddc,bench_lms_spur_step_residual_db,-48.3
chubut_ddc,bench_output_interval_cycles,64
chubut_ddc,bench_retune_residual_db,-54.6
chubut_ddc,cell_area_um2,1.07228e+06
chubut_ddc,core_area_um2,2.55069e+06
chubut_ddc,die_area_um2,2.62613e+06
chubut_ddc,excepted_endpoints,252
chubut_ddc,exceptions,11
chubut_ddc,hold_slack_ns,0.103206
chubut_ddc,max_delays_ns,6.85
chubut_ddc,period_ns,6.849
chubut_ddc,power_mw,83.9564
chubut_ddc,setup_slack_ns,0.372132
chubut_ddc,synth_cells,48445
chubut_ddc,timed_endpoints,45073
chubut_ddc,wire_length_um,4.02299e+06
chubut_ddc_1v3,bench_deskew_latency_cycles,11.67
chubut_ddc_1v3,bench_drift_residual_db,-55.4
chubut_ddc_1v3,bench_latency_ns,8026.8
chubut_ddc_1v3,bench_latency_spread_cycles,0
chubut_ddc_1v3,bench_output_interval_cycles,64
chubut_ddc_1v3,bench_retune_residual_db,-54.6
chubut_ddc_1v3,cell_area_um2,1.25579e+06
chubut_ddc_1v3,core_area_um2,2.9468e+06
chubut_ddc_1v3,die_area_um2,3.02783e+06
chubut_ddc_1v3,excepted_endpoints,252
chubut_ddc_1v3,exceptions,11
chubut_ddc_1v3,hold_slack_ns,0.085785
chubut_ddc_1v3,max_delays_ns,6.85
chubut_ddc_1v3,period_ns,6.849
chubut_ddc_1v3,power_mw,98.2038
chubut_ddc_1v3,setup_slack_ns,0.250434
chubut_ddc_1v3,synth_cells,53488
chubut_ddc_1v3,timed_endpoints,54115
chubut_ddc_1v3,wire_length_um,4.10393e+06
chubut_ddc_eco,bench_deskew_latency_cycles,11.67
chubut_ddc_eco,bench_latency_ns,8026.8
chubut_ddc_eco,bench_latency_spread_cycles,0
chubut_ddc_eco,bench_output_interval_cycles,64
chubut_ddc_eco,cell_area_um2,1.24519e+06
chubut_ddc_eco,core_area_um2,2.9468e+06
chubut_ddc_eco,die_area_um2,3.02783e+06
chubut_ddc_eco,excepted_endpoints,250
chubut_ddc_eco,exceptions,10
chubut_ddc_eco,hold_slack_ns,0.050928
chubut_ddc_eco,max_delays_ns,6.85
chubut_ddc_eco,period_ns,6.849
chubut_ddc_eco,power_mw,97.8668
chubut_ddc_eco,setup_slack_ns,0.250433
chubut_ddc_eco,synth_cells,52458
chubut_ddc_eco,timed_endpoints,53947
chubut_ddc_eco,wire_length_um,4.055e+06

name,figure,value
acq_engine,bench_acq_latency_cycles,8389
acq_engine,cell_area_um2,882194
acq_engine,core_area_um2,6.47446e+06
acq_engine,die_area_um2,6.57565e+06
acq_engine,excepted_endpoints,784
acq_engine,exceptions,13
acq_engine,hold_slack_ns,0.064448
acq_engine,max_delays_ns,106.666
acq_engine,period_ns,6.666
acq_engine,power_mw,222.186
acq_engine,setup_slack_ns,0.85723
acq_engine,synth_cells,42250
acq_engine,timed_endpoints,62490
acq_engine,wire_length_um,2.48445e+06
acq_engine_175,bench_acq_latency_cycles,8389
acq_engine_175,cell_area_um2,893184
acq_engine_175,core_area_um2,6.47446e+06
acq_engine_175,die_area_um2,6.57565e+06
acq_engine_175,excepted_endpoints,784
acq_engine_175,exceptions,13
acq_engine_175,hold_slack_ns,0.043557
acq_engine_175,max_delays_ns,105.714
acq_engine_175,period_ns,5.714
acq_engine_175,power_mw,257.151
acq_engine_175,setup_slack_ns,0.415195
acq_engine_175,synth_cells,43902
acq_engine_175,timed_endpoints,62491
acq_engine_175,wire_length_um,2.56351e+06
acq_engine_eco,bench_acq_latency_cycles,8389
acq_engine_eco,cell_area_um2,880909
acq_engine_eco,core_area_um2,6.47446e+06
acq_engine_eco,die_area_um2,6.57565e+06
acq_engine_eco,excepted_endpoints,748
acq_engine_eco,exceptions,13
acq_engine_eco,hold_slack_ns,0.065574
acq_engine_eco,max_delays_ns,106.666
acq_engine_eco,period_ns,6.666
acq_engine_eco,power_mw,220.74
acq_engine_eco,setup_slack_ns,0.323847
acq_engine_eco,synth_cells,42175
acq_engine_eco,timed_endpoints,62487
acq_engine_eco,wire_length_um,2.44355e+06
acq_group,bench_acq_latency_cycles,8389
acq_group,cell_area_um2,588223
acq_group,core_area_um2,1.18705e+06
acq_group,die_area_um2,1.20908e+06
acq_group,excepted_endpoints,0
acq_group,exceptions,4
acq_group,hold_slack_ns,0.062525
acq_group,period_ns,6.666
acq_group,power_mw,43.4583
acq_group,setup_slack_ns,0.430533
acq_group,synth_cells,30255
acq_group,timed_endpoints,37430
acq_group,wire_length_um,1.57339e+06
acq_group_175,bench_acq_latency_cycles,8389
acq_group_175,cell_area_um2,596731
acq_group_175,core_area_um2,1.18705e+06
acq_group_175,die_area_um2,1.20908e+06
acq_group_175,excepted_endpoints,0
acq_group_175,exceptions,4
acq_group_175,hold_slack_ns,0.082905
acq_group_175,period_ns,5.714
acq_group_175,power_mw,50.2731
acq_group_175,setup_slack_ns,0.227319
acq_group_175,synth_cells,30160
acq_group_175,timed_endpoints,37104
acq_group_175,wire_length_um,1.56841e+06

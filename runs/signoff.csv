name,figure,value
altmuhl_mf,bench_cycles_per_step,5.28
altmuhl_mf,bench_short_job_latency,18
altmuhl_mf,bench_steps_per_kcycle,652
altmuhl_mf,cell_area_um2,6303.15
altmuhl_mf,core_area_um2,324939
altmuhl_mf,die_area_um2,324939
altmuhl_mf,excepted_endpoints,2380
altmuhl_mf,exceptions,14
altmuhl_mf,hold_slack_ns,0.017806
altmuhl_mf,max_delays_ns,15.8333
altmuhl_mf,period_ns,0.8333
altmuhl_mf,power_mw,622.013
altmuhl_mf,setup_slack_ns,0.060587
altmuhl_mf,synth_cells,30102
altmuhl_mf,timed_endpoints,40844
altmuhl_mf,wire_length_um,624579
altmuhl_mf-1300,bench_cycles_per_step,5.28
altmuhl_mf-1300,bench_short_job_latency,18
altmuhl_mf-1300,bench_steps_per_kcycle,652
altmuhl_mf-1300,cell_area_um2,6211.24
altmuhl_mf-1300,core_area_um2,324939
altmuhl_mf-1300,die_area_um2,324939
altmuhl_mf-1300,excepted_endpoints,2380
altmuhl_mf-1300,exceptions,14
altmuhl_mf-1300,hold_slack_ns,0.017594
altmuhl_mf-1300,max_delays_ns,15.7692
altmuhl_mf-1300,period_ns,0.7692
altmuhl_mf-1300,power_mw,649.297
altmuhl_mf-1300,setup_slack_ns,0.017778
altmuhl_mf-1300,synth_cells,30017
altmuhl_mf-1300,timed_endpoints,40844
altmuhl_mf-1300,wire_length_um,634681
altmuhl_mf-1300-patch1,bench_cycles_per_step,5.28
altmuhl_mf-1300-patch1,bench_short_job_latency,18
altmuhl_mf-1300-patch1,bench_steps_per_kcycle,652
altmuhl_mf-1300-patch1,cell_area_um2,6276.47
altmuhl_mf-1300-patch1,core_area_um2,324939
altmuhl_mf-1300-patch1,die_area_um2,324939
altmuhl_mf-1300-patch1,excepted_endpoints,2448
altmuhl_mf-1300-patch1,exceptions,14
altmuhl_mf-1300-patch1,hold_slack_ns,0.017594
altmuhl_mf-1300-patch1,max_delays_ns,15.7692
altmuhl_mf-1300-patch1,period_ns,0.7692
altmuhl_mf-1300-patch1,power_mw,649.341
altmuhl_mf-1300-patch1,setup_slack_ns,0.016871
altmuhl_mf-1300-patch1,synth_cells,30496
altmuhl_mf-1300-patch1,timed_endpoints,41052
altmuhl_mf-1300-patch1,wire_length_um,663279
altmuhl_mf-patch1,bench_cycles_per_step,5.28
altmuhl_mf-patch1,bench_short_job_latency,18
altmuhl_mf-patch1,bench_steps_per_kcycle,652
altmuhl_mf-patch1,cell_area_um2,6364.29
altmuhl_mf-patch1,core_area_um2,324939
altmuhl_mf-patch1,die_area_um2,324939
altmuhl_mf-patch1,excepted_endpoints,2448
altmuhl_mf-patch1,exceptions,14
altmuhl_mf-patch1,hold_slack_ns,0.017672
altmuhl_mf-patch1,max_delays_ns,15.8333
altmuhl_mf-patch1,period_ns,0.8333
altmuhl_mf-patch1,power_mw,622.052
altmuhl_mf-patch1,setup_slack_ns,0.060564
altmuhl_mf-patch1,synth_cells,30394
altmuhl_mf-patch1,timed_endpoints,41052
altmuhl_mf-patch1,wire_length_um,648970
mf_engine,bench_cycles_per_step,5.28
mf_engine,bench_short_job_latency,18
mf_engine,bench_steps_per_kcycle,652
mf_engine,cell_area_um2,13495.3
mf_engine,core_area_um2,60219
mf_engine,die_area_um2,61298.2
mf_engine,excepted_endpoints,8
mf_engine,exceptions,5
mf_engine,hold_slack_ns,0.011878
mf_engine,period_ns,0.8333
mf_engine,power_mw,151.976
mf_engine,setup_slack_ns,0.030499
mf_engine,synth_cells,67634
mf_engine,timed_endpoints,80674
mf_engine,wire_length_um,896902
mf_engine-1300,bench_cycles_per_step,5.28
mf_engine-1300,bench_short_job_latency,18
mf_engine-1300,bench_steps_per_kcycle,652
mf_engine-1300,cell_area_um2,13769.4
mf_engine-1300,core_area_um2,60219
mf_engine-1300,die_area_um2,61298.2
mf_engine-1300,excepted_endpoints,8
mf_engine-1300,exceptions,5
mf_engine-1300,hold_slack_ns,0.012052
mf_engine-1300,period_ns,0.7692
mf_engine-1300,power_mw,158.492
mf_engine-1300,setup_slack_ns,0.011643
mf_engine-1300,synth_cells,67968
mf_engine-1300,timed_endpoints,80674
mf_engine-1300,wire_length_um,920106

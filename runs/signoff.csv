name,figure,value
altmuhl_mf,bench_cycles_per_step,5.28
altmuhl_mf,bench_short_job_latency,18
altmuhl_mf,bench_steps_per_kcycle,652
altmuhl_mf,cell_area_um2,6279.71
altmuhl_mf,core_area_um2,324748
altmuhl_mf,die_area_um2,324748
altmuhl_mf,excepted_endpoints,2380
altmuhl_mf,exceptions,14
altmuhl_mf,hold_slack_ns,0.011965
altmuhl_mf,max_delays_ns,15.8333
altmuhl_mf,period_ns,0.8333
altmuhl_mf,power_mw,14.0475
altmuhl_mf,setup_slack_ns,0.034772
altmuhl_mf,synth_cells,30102
altmuhl_mf,timed_endpoints,40844
altmuhl_mf,wire_length_um,623843

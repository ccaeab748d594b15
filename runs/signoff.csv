name,figure,value
deflicker,bench_ana_pixels_per_kcycle,1000
deflicker,bench_correction_latency_cycles,6
deflicker,bench_cout_pixels_per_kcycle,1000
deflicker,bench_cycles,76242
deflicker,bench_idle_end_ns,635320
deflicker,bench_idle_start_ns,618655
deflicker,cell_area_um2,802478
deflicker,core_area_um2,4.25538e+06
deflicker,die_area_um2,4.3514e+06
deflicker,excepted_endpoints,0
deflicker,exceptions,1
deflicker,hold_slack_ns,0.032755
deflicker,period_ns,8.333
deflicker,power_mw,23.9796
deflicker,setup_slack_ns,0.195565
deflicker,synth_cells,44850
deflicker,timed_endpoints,30539
deflicker,wire_length_um,2.82612e+06
deflicker_r2,bench_ana_pixels_per_kcycle,1000
deflicker_r2,bench_correction_latency_cycles,6
deflicker_r2,bench_cout_pixels_per_kcycle,1000
deflicker_r2,bench_cycles,76242
deflicker_r2,bench_idle_end_ns,635320
deflicker_r2,bench_idle_start_ns,618655
deflicker_r2,cell_area_um2,802342
deflicker_r2,core_area_um2,4.03489e+06
deflicker_r2,die_area_um2,4.12939e+06
deflicker_r2,excepted_endpoints,0
deflicker_r2,exceptions,1
deflicker_r2,hold_slack_ns,0.030482
deflicker_r2,period_ns,8.333
deflicker_r2,power_mw,25.0514
deflicker_r2,setup_slack_ns,0.115564
deflicker_r2,synth_cells,44850
deflicker_r2,timed_endpoints,30539
deflicker_r2,wire_length_um,2.85546e+06

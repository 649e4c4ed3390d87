name,figure,value
melitaea_msc,bench_crossing_interval_cycles,3
melitaea_msc,bench_latency_cycles,14
melitaea_msc,cell_area_um2,1.08414e+06
melitaea_msc,core_area_um2,3.47827e+06
melitaea_msc,die_area_um2,3.67961e+06
melitaea_msc,excepted_endpoints,3786
melitaea_msc,exceptions,16
melitaea_msc,hold_slack_ns,0.040792
melitaea_msc,latency_spread_cycles,0
melitaea_msc,max_delays_ns,7.272
melitaea_msc,period_ns,7.272
melitaea_msc,power_mw,110.628
melitaea_msc,setup_slack_ns,0.14172
melitaea_msc,synth_cells,104716
melitaea_msc,timed_endpoints,27932
melitaea_msc,wire_length_um,3.80051e+06
melitaea_msc_eco,bench_crossing_interval_cycles,3
melitaea_msc_eco,bench_latency_cycles,14
melitaea_msc_eco,cell_area_um2,1.08703e+06
melitaea_msc_eco,core_area_um2,3.47827e+06
melitaea_msc_eco,die_area_um2,3.67961e+06
melitaea_msc_eco,eco_cells,280
melitaea_msc_eco,excepted_endpoints,3796
melitaea_msc_eco,exceptions,16
melitaea_msc_eco,hold_slack_ns,0.040116
melitaea_msc_eco,latency_spread_cycles,0
melitaea_msc_eco,max_delays_ns,7.272
melitaea_msc_eco,period_ns,7.272
melitaea_msc_eco,power_mw,110.678
melitaea_msc_eco,setup_slack_ns,0.13791
melitaea_msc_eco,synth_cells,104714
melitaea_msc_eco,timed_endpoints,27962
melitaea_msc_eco,wire_length_um,3.83888e+06

name,figure,value
pamba_fbc,bench_cycles,6310
pamba_fbc,bench_pixels_per_cycle,4
pamba_fbc,cell_area_um2,1.54263e+06
pamba_fbc,core_area_um2,6.72998e+06
pamba_fbc,die_area_um2,6.78645e+06
pamba_fbc,excepted_endpoints,106
pamba_fbc,exceptions,21
pamba_fbc,hold_slack_ns,0.092634
pamba_fbc,max_delays_ns,9.259
pamba_fbc,period_ns,9.259
pamba_fbc,power_mw,314.291
pamba_fbc,setup_slack_ns,0.700282
pamba_fbc,synth_cells,75962
pamba_fbc,timed_endpoints,259440
pamba_fbc,wire_length_um,6.31545e+06
pamba_fbc-eco1,bench_cycles,6310
pamba_fbc-eco1,bench_pixels_per_cycle,4
pamba_fbc-eco1,cell_area_um2,1.53108e+06
pamba_fbc-eco1,core_area_um2,6.72998e+06
pamba_fbc-eco1,die_area_um2,6.78645e+06
pamba_fbc-eco1,excepted_endpoints,82
pamba_fbc-eco1,exceptions,17
pamba_fbc-eco1,hold_slack_ns,0.084003
pamba_fbc-eco1,max_delays_ns,9.259
pamba_fbc-eco1,period_ns,9.259
pamba_fbc-eco1,power_mw,311.284
pamba_fbc-eco1,setup_slack_ns,0.843708
pamba_fbc-eco1,synth_cells,76034
pamba_fbc-eco1,timed_endpoints,258486
pamba_fbc-eco1,wire_length_um,6.13917e+06

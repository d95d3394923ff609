name,figure,value
edge_unit,bench_cycles,7352
edge_unit,bench_issue_rate_pct,99.4
edge_unit,cell_area_um2,431518
edge_unit,core_area_um2,698596
edge_unit,die_area_um2,707938
edge_unit,excepted_endpoints,0
edge_unit,exceptions,2
edge_unit,hold_slack_ns,0.070695
edge_unit,period_ns,13.333
edge_unit,power_mw,32.7411
edge_unit,setup_slack_ns,0.462292
edge_unit,synth_cells,47067
edge_unit,timed_endpoints,36976
edge_unit,wire_length_um,1.4751e+06
rasterizer,bench_cycles,7352
rasterizer,bench_issue_rate_pct,99.4
rasterizer,cell_area_um2,192522
rasterizer,core_area_um2,1.19681e+07
rasterizer,die_area_um2,1.21189e+07
rasterizer,excepted_endpoints,8
rasterizer,exceptions,10
rasterizer,hold_slack_ns,0.051801
rasterizer,max_delays_ns,5
rasterizer,period_ns,13.333
rasterizer,power_mw,300.601
rasterizer,setup_slack_ns,1.45924
rasterizer,synth_cells,12166
rasterizer,timed_endpoints,13627
rasterizer,wire_length_um,1.53914e+06
rasterizer_eco,bench_cycles,7352
rasterizer_eco,bench_issue_rate_pct,99.4
rasterizer_eco,cell_area_um2,190898
rasterizer_eco,core_area_um2,1.19681e+07
rasterizer_eco,die_area_um2,1.21189e+07
rasterizer_eco,excepted_endpoints,8
rasterizer_eco,exceptions,10
rasterizer_eco,hold_slack_ns,0.059274
rasterizer_eco,max_delays_ns,5
rasterizer_eco,period_ns,13.333
rasterizer_eco,power_mw,300.455
rasterizer_eco,setup_slack_ns,1.66061
rasterizer_eco,synth_cells,12205
rasterizer_eco,timed_endpoints,13607
rasterizer_eco,wire_length_um,1.48013e+06

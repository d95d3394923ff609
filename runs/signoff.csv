name,figure,value
edge_unit,bench_cycles,7352
edge_unit,bench_issue_rate_pct,99.4
edge_unit,cell_area_um2,420854
edge_unit,core_area_um2,698868
edge_unit,die_area_um2,708488
edge_unit,excepted_endpoints,0
edge_unit,exceptions,2
edge_unit,hold_slack_ns,0.101409
edge_unit,period_ns,13.333
edge_unit,power_mw,24.1806
edge_unit,setup_slack_ns,0.171521
edge_unit,synth_cells,47164
edge_unit,timed_endpoints,36736
edge_unit,wire_length_um,1.49446e+06
rasterizer,bench_cycles,7352
rasterizer,bench_issue_rate_pct,99.4
rasterizer,cell_area_um2,177698
rasterizer,core_area_um2,1.19681e+07
rasterizer,die_area_um2,1.21189e+07
rasterizer,excepted_endpoints,8
rasterizer,exceptions,10
rasterizer,hold_slack_ns,0.08104
rasterizer,max_delays_ns,5
rasterizer,own_power_mw,22.6244
rasterizer,period_ns,13.333
rasterizer,power_mw,259.934
rasterizer,setup_slack_ns,1.23266
rasterizer,synth_cells,12310
rasterizer,timed_endpoints,13445
rasterizer,wire_length_um,1.4776e+06

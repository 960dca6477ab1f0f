name,figure,value
sbr,bench_row_cycles,256
sbr,cell_area_um2,629256
sbr,core_area_um2,5.02632e+06
sbr,die_area_um2,5.14237e+06
sbr,excepted_endpoints,0
sbr,exceptions,4
sbr,hold_slack_ns,0.051865
sbr,period_ns,9.09
sbr,power_mw,223.251
sbr,setup_slack_ns,0.607367
sbr,synth_cells,44164
sbr,timed_endpoints,49060
sbr,wire_length_um,3.98352e+06
sbr-revb,bench_row_cycles,256
sbr-revb,cell_area_um2,629277
sbr-revb,core_area_um2,5.02632e+06
sbr-revb,die_area_um2,5.14237e+06
sbr-revb,eco_changed_cells_pct,1.09673
sbr-revb,excepted_endpoints,0
sbr-revb,exceptions,4
sbr-revb,hold_slack_ns,0.051879
sbr-revb,period_ns,9.09
sbr-revb,power_mw,223.16
sbr-revb,setup_slack_ns,0.607368
sbr-revb,synth_cells,44164
sbr-revb,timed_endpoints,49060
sbr-revb,wire_length_um,4.01067e+06

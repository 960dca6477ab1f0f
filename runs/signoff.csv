name,figure,value
sbr,bench_row_cycles,256
sbr,cell_area_um2,617124
sbr,core_area_um2,3.77492e+06
sbr,die_area_um2,3.87427e+06
sbr,excepted_endpoints,0
sbr,exceptions,4
sbr,hold_slack_ns,0.050342
sbr,period_ns,9.09
sbr,power_mw,218.483
sbr,setup_slack_ns,0.275902
sbr,synth_cells,43955
sbr,timed_endpoints,49284
sbr,wire_length_um,3.54169e+06
sbr-revb,bench_row_cycles,256
sbr-revb,cell_area_um2,616658
sbr-revb,core_area_um2,3.77492e+06
sbr-revb,die_area_um2,3.87427e+06
sbr-revb,eco_changed_cells_pct,1.1115
sbr-revb,excepted_endpoints,0
sbr-revb,exceptions,4
sbr-revb,hold_slack_ns,0.044368
sbr-revb,period_ns,9.09
sbr-revb,power_mw,218.523
sbr-revb,setup_slack_ns,0.239839
sbr-revb,synth_cells,43955
sbr-revb,timed_endpoints,49284
sbr-revb,wire_length_um,3.55171e+06

name,figure,value
sbr,bench_row_cycles,256
sbr,cell_area_um2,620428
sbr,core_area_um2,5.02632e+06
sbr,die_area_um2,5.14237e+06
sbr,excepted_endpoints,0
sbr,exceptions,4
sbr,hold_slack_ns,0.071708
sbr,period_ns,9.09
sbr,power_mw,223.139
sbr,setup_slack_ns,0.772514
sbr,synth_cells,44164
sbr,timed_endpoints,49060
sbr,wire_length_um,4.02266e+06
sbr-revb,bench_row_cycles,256
sbr-revb,cell_area_um2,621246
sbr-revb,core_area_um2,5.02632e+06
sbr-revb,die_area_um2,5.14237e+06
sbr-revb,eco_changed_cells_pct,0.989667
sbr-revb,excepted_endpoints,0
sbr-revb,exceptions,4
sbr-revb,hold_slack_ns,0.072978
sbr-revb,period_ns,9.09
sbr-revb,power_mw,223.216
sbr-revb,setup_slack_ns,0.750333
sbr-revb,synth_cells,44164
sbr-revb,timed_endpoints,49060
sbr-revb,wire_length_um,4.04662e+06

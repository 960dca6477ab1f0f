name,figure,value
sbr,bench_row_cycles,256
sbr,cell_area_um2,626023
sbr,core_area_um2,4.11068e+06
sbr,die_area_um2,4.21521e+06
sbr,excepted_endpoints,0
sbr,exceptions,4
sbr,hold_slack_ns,0.076561
sbr,period_ns,9.09
sbr,power_mw,222.01
sbr,setup_slack_ns,0.709759
sbr,synth_cells,44164
sbr,timed_endpoints,49060
sbr,wire_length_um,3.75863e+06
sbr-revb,bench_row_cycles,256
sbr-revb,cell_area_um2,626825
sbr-revb,core_area_um2,4.11068e+06
sbr-revb,die_area_um2,4.21521e+06
sbr-revb,eco_changed_cells_pct,1.06683
sbr-revb,excepted_endpoints,0
sbr-revb,exceptions,4
sbr-revb,hold_slack_ns,0.077522
sbr-revb,period_ns,9.09
sbr-revb,power_mw,222.312
sbr-revb,setup_slack_ns,0.709758
sbr-revb,synth_cells,44164
sbr-revb,timed_endpoints,49060
sbr-revb,wire_length_um,3.78313e+06

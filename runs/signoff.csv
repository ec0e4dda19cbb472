name,figure,value
ranging_modem,bench_search_cycles,9349
ranging_modem,cell_area_um2,895633
ranging_modem,core_area_um2,2.77455e+06
ranging_modem,die_area_um2,2.92017e+06
ranging_modem,excepted_endpoints,1976
ranging_modem,exceptions,12
ranging_modem,hold_slack_ns,0.094993
ranging_modem,max_delays_ns,7.52
ranging_modem,period_ns,7.52
ranging_modem,power_mw,46.0275
ranging_modem,setup_slack_ns,0.360001
ranging_modem,synth_cells,48984
ranging_modem,timed_endpoints,28668
ranging_modem,wire_length_um,3.77264e+06
ranging_modem_eco,bench_search_cycles,9349
ranging_modem_eco,cell_area_um2,896388
ranging_modem_eco,core_area_um2,2.77455e+06
ranging_modem_eco,die_area_um2,2.92017e+06
ranging_modem_eco,excepted_endpoints,1976
ranging_modem_eco,exceptions,12
ranging_modem_eco,hold_slack_ns,0.097799
ranging_modem_eco,max_delays_ns,7.52
ranging_modem_eco,period_ns,7.52
ranging_modem_eco,power_mw,46.0855
ranging_modem_eco,setup_slack_ns,0.361708
ranging_modem_eco,synth_cells,49162
ranging_modem_eco,timed_endpoints,28694
ranging_modem_eco,wire_length_um,3.79005e+06
ranging_modem_fast,bench_search_cycles,9349
ranging_modem_fast,cell_area_um2,989891
ranging_modem_fast,core_area_um2,2.77455e+06
ranging_modem_fast,die_area_um2,2.92017e+06
ranging_modem_fast,excepted_endpoints,2320
ranging_modem_fast,exceptions,14
ranging_modem_fast,hold_slack_ns,0.070031
ranging_modem_fast,max_delays_ns,6.667
ranging_modem_fast,period_ns,6.667
ranging_modem_fast,power_mw,31.8914
ranging_modem_fast,setup_slack_ns,0.08318
ranging_modem_fast,synth_cells,47130
ranging_modem_fast,timed_endpoints,29632
ranging_modem_fast,wire_length_um,3.88823e+06
ranging_modem_low_power,bench_search_cycles,9349
ranging_modem_low_power,cell_area_um2,988868
ranging_modem_low_power,core_area_um2,2.77455e+06
ranging_modem_low_power,die_area_um2,2.92017e+06
ranging_modem_low_power,excepted_endpoints,2192
ranging_modem_low_power,exceptions,14
ranging_modem_low_power,hold_slack_ns,0.081416
ranging_modem_low_power,max_delays_ns,7.52
ranging_modem_low_power,period_ns,7.52
ranging_modem_low_power,power_mw,35.869
ranging_modem_low_power,setup_slack_ns,0.279011
ranging_modem_low_power,synth_cells,48059
ranging_modem_low_power,timed_endpoints,29258
ranging_modem_low_power,wire_length_um,3.90129e+06
ranging_modem_metal,bench_search_cycles,9349
ranging_modem_metal,cell_area_um2,987765
ranging_modem_metal,core_area_um2,2.77455e+06
ranging_modem_metal,die_area_um2,2.92017e+06
ranging_modem_metal,excepted_endpoints,2076
ranging_modem_metal,exceptions,12
ranging_modem_metal,hold_slack_ns,0.098588
ranging_modem_metal,max_delays_ns,7.52
ranging_modem_metal,period_ns,7.52
ranging_modem_metal,power_mw,46.1524
ranging_modem_metal,setup_slack_ns,0.351117
ranging_modem_metal,synth_cells,49111
ranging_modem_metal,timed_endpoints,28681
ranging_modem_metal,wire_length_um,3.90414e+06
ranging_modem_resets,bench_search_cycles,9350
ranging_modem_resets,cell_area_um2,988814
ranging_modem_resets,core_area_um2,2.77455e+06
ranging_modem_resets,die_area_um2,2.92017e+06
ranging_modem_resets,excepted_endpoints,2316
ranging_modem_resets,exceptions,14
ranging_modem_resets,hold_slack_ns,0.059634
ranging_modem_resets,max_delays_ns,6.667
ranging_modem_resets,period_ns,6.667
ranging_modem_resets,power_mw,31.9452
ranging_modem_resets,setup_slack_ns,0.226071
ranging_modem_resets,synth_cells,47133
ranging_modem_resets,timed_endpoints,29634
ranging_modem_resets,wire_length_um,3.83449e+06
ranging_modem_short_resets,bench_search_cycles,9350
ranging_modem_short_resets,cell_area_um2,984317
ranging_modem_short_resets,core_area_um2,2.77455e+06
ranging_modem_short_resets,die_area_um2,2.92017e+06
ranging_modem_short_resets,excepted_endpoints,2320
ranging_modem_short_resets,exceptions,14
ranging_modem_short_resets,hold_slack_ns,0.03738
ranging_modem_short_resets,max_delays_ns,6.667
ranging_modem_short_resets,period_ns,6.667
ranging_modem_short_resets,power_mw,33.4439
ranging_modem_short_resets,setup_slack_ns,0.308927
ranging_modem_short_resets,synth_cells,47044
ranging_modem_short_resets,timed_endpoints,29593
ranging_modem_short_resets,wire_length_um,3.88232e+06
ranging_modem_spares,bench_search_cycles,9349
ranging_modem_spares,cell_area_um2,987765
ranging_modem_spares,core_area_um2,2.77455e+06
ranging_modem_spares,die_area_um2,2.92017e+06
ranging_modem_spares,excepted_endpoints,1976
ranging_modem_spares,exceptions,12
ranging_modem_spares,hold_slack_ns,0.098591
ranging_modem_spares,max_delays_ns,7.52
ranging_modem_spares,period_ns,7.52
ranging_modem_spares,power_mw,46.1287
ranging_modem_spares,setup_slack_ns,0.351767
ranging_modem_spares,synth_cells,49162
ranging_modem_spares,timed_endpoints,28694
ranging_modem_spares,wire_length_um,3.88985e+06

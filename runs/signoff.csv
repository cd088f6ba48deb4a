name,figure,value
tigress_ste,bench_lanes,4
tigress_ste,bench_tile_cycles,1.11771e+06
tigress_ste,cell_area_um2,26679.1
tigress_ste,core_area_um2,120283
tigress_ste,die_area_um2,121049
tigress_ste,excepted_endpoints,0
tigress_ste,exceptions,1
tigress_ste,hold_slack_ns,0.00342
tigress_ste,period_ns,0.6896
tigress_ste,power_mw,253.548
tigress_ste,setup_slack_ns,0.00279
tigress_ste,standard_cell_power_mw,66.3919
tigress_ste,synth_cells,117730
tigress_ste,tile_cycles_8_lanes,558854
tigress_ste,timed_endpoints,151888
tigress_ste,wire_length_um,1.49132e+06

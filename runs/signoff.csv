name,figure,value
ammonite_mcc,bench_burst_end_ns,12215
ammonite_mcc,bench_burst_start_ns,4491
ammonite_mcc,bench_shift_end_ns,36425
ammonite_mcc,bench_shift_start_ns,1365
ammonite_mcc,bench_symbol_cycles,128
ammonite_mcc,cell_area_um2,6142.9
ammonite_mcc,core_area_um2,179074
ammonite_mcc,die_area_um2,181017
ammonite_mcc,excepted_endpoints,5244
ammonite_mcc,exceptions,37
ammonite_mcc,hold_slack_ns,0.005854
ammonite_mcc,max_delays_ns,32.829
ammonite_mcc,period_ns,0.943
ammonite_mcc,power_mw,573.366
ammonite_mcc,setup_slack_ns,0
ammonite_mcc,synth_cells,28081
ammonite_mcc,timed_endpoints,51776
ammonite_mcc,wire_length_um,613598
mcc_part,bench_burst_end_ns,8733
mcc_part,bench_burst_start_ns,1009
mcc_part,bench_shift_end_ns,4307
mcc_part,bench_shift_start_ns,1008
mcc_part,bench_symbol_cycles,128
mcc_part,cell_area_um2,6359.99
mcc_part,core_area_um2,17336.3
mcc_part,die_area_um2,17910
mcc_part,excepted_endpoints,0
mcc_part,exceptions,6
mcc_part,hold_slack_ns,0.009733
mcc_part,period_ns,0.943
mcc_part,power_mw,69.1934
mcc_part,setup_slack_ns,0.037533
mcc_part,synth_cells,32701
mcc_part,timed_endpoints,53036
mcc_part,wire_length_um,227114

name,figure,value
pectolite,bench_frame_cycles,32768
pectolite,bench_mbist_cycles,10248
pectolite,bench_peak_end_ns,1.14501e+06
pectolite,bench_peak_start_ns,1.08879e+06
pectolite,bench_report_latency_cycles,27338
pectolite,cell_area_um2,783333
pectolite,core_area_um2,2.91231e+06
pectolite,die_area_um2,5.80328e+06
pectolite,excepted_endpoints,18866
pectolite,exceptions,20
pectolite,hold_slack_ns,0.094355
pectolite,max_delays_ns,245
pectolite,multicycles,9
pectolite,period_ns,7.5
pectolite,power_mw,71.6833
pectolite,setup_slack_ns,0
pectolite,synth_cells,38161
pectolite,timed_endpoints,59920
pectolite,wire_length_um,3.12317e+06
pectolite_eco,bench_frame_cycles,32768
pectolite_eco,bench_mbist_cycles,10248
pectolite_eco,bench_peak_end_ns,1.14501e+06
pectolite_eco,bench_peak_start_ns,1.08879e+06
pectolite_eco,bench_report_latency_cycles,27338
pectolite_eco,cell_area_um2,778223
pectolite_eco,core_area_um2,2.91231e+06
pectolite_eco,die_area_um2,5.80328e+06
pectolite_eco,excepted_endpoints,9414
pectolite_eco,exceptions,20
pectolite_eco,hold_slack_ns,0.098501
pectolite_eco,max_delays_ns,245
pectolite_eco,multicycles,9
pectolite_eco,period_ns,7.5
pectolite_eco,power_mw,71.1972
pectolite_eco,setup_slack_ns,0
pectolite_eco,synth_cells,38125
pectolite_eco,timed_endpoints,55471
pectolite_eco,wire_length_um,3.11051e+06

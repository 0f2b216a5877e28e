name,figure,value
pectolite,bench_frame_cycles,32768
pectolite,bench_mbist_cycles,10248
pectolite,bench_peak_end_ns,1.14501e+06
pectolite,bench_peak_start_ns,1.08879e+06
pectolite,bench_report_latency_cycles,27338
pectolite,cell_area_um2,769298
pectolite,core_area_um2,2.91231e+06
pectolite,die_area_um2,5.80328e+06
pectolite,excepted_endpoints,9406
pectolite,exceptions,20
pectolite,hold_slack_ns,0.098455
pectolite,max_delays_ns,245
pectolite,multicycles,9
pectolite,period_ns,7.5
pectolite,power_mw,69.4645
pectolite,setup_slack_ns,0
pectolite,synth_cells,38070
pectolite,timed_endpoints,55455
pectolite,wire_length_um,3.08606e+06
pectolite_eco,bench_frame_cycles,32768
pectolite_eco,bench_mbist_cycles,10248
pectolite_eco,bench_peak_end_ns,1.14501e+06
pectolite_eco,bench_peak_start_ns,1.08879e+06
pectolite_eco,bench_report_latency_cycles,27338
pectolite_eco,cell_area_um2,956601
pectolite_eco,core_area_um2,3.17136e+06
pectolite_eco,die_area_um2,6.16032e+06
pectolite_eco,excepted_endpoints,10018
pectolite_eco,exceptions,20
pectolite_eco,hold_slack_ns,0.092644
pectolite_eco,max_delays_ns,245
pectolite_eco,multicycles,9
pectolite_eco,period_ns,7.5
pectolite_eco,power_mw,100.038
pectolite_eco,setup_slack_ns,0.512781
pectolite_eco,synth_cells,48023
pectolite_eco,timed_endpoints,70112
pectolite_eco,wire_length_um,3.937e+06

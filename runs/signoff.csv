name,figure,value
pectolite,bench_frame_cycles,32768
pectolite,bench_mbist_cycles,10248
pectolite,bench_peak_end_ns,1.14501e+06
pectolite,bench_peak_start_ns,1.08879e+06
pectolite,bench_report_latency_cycles,27338
pectolite,cell_area_um2,955730
pectolite,core_area_um2,3.17136e+06
pectolite,die_area_um2,6.16032e+06
pectolite,excepted_endpoints,10018
pectolite,exceptions,20
pectolite,hold_slack_ns,0.092648
pectolite,max_delays_ns,245
pectolite,multicycles,9
pectolite,period_ns,7.5
pectolite,power_mw,100.027
pectolite,setup_slack_ns,0.512781
pectolite,synth_cells,48121
pectolite,timed_endpoints,73576
pectolite,wire_length_um,3.93574e+06

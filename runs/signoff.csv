name,figure,value
cpr,bench_block64_cycles,1024
cpr,bench_block64_interval,1025
cpr,bench_tx8_latency,40
cpr,cell_area_um2,18326.2
cpr,core_area_um2,41969.6
cpr,die_area_um2,42890.6
cpr,excepted_endpoints,0
cpr,exceptions,2
cpr,hold_slack_ns,0.006162
cpr,period_ns,0.943
cpr,power_mw,92.4168
cpr,setup_slack_ns,0.005272
cpr,synth_cells,118784
cpr,timed_endpoints,79130
cpr,wire_length_um,724209
cpr_vt,bench_block64_cycles,1024
cpr_vt,bench_block64_interval,1025
cpr_vt,bench_tx8_latency,40
cpr_vt,cell_area_um2,18326.2
cpr_vt,core_area_um2,41969.6
cpr_vt,die_area_um2,42890.6
cpr_vt,excepted_endpoints,0
cpr_vt,exceptions,2
cpr_vt,hold_slack_ns,0.010242
cpr_vt,period_ns,0.943
cpr_vt,power_mw,91.6799
cpr_vt,setup_slack_ns,0.005358
cpr_vt,synth_cells,118784
cpr_vt,timed_endpoints,79130
cpr_vt,wire_length_um,724209

name,figure,value
cpr,bench_block64_cycles,1024
cpr,bench_block64_interval,1025
cpr,bench_tx8_latency,40
cpr,cell_area_um2,18182.4
cpr,core_area_um2,41969.6
cpr,die_area_um2,42890.6
cpr,excepted_endpoints,0
cpr,exceptions,2
cpr,hold_slack_ns,0.002636
cpr,period_ns,0.943
cpr,power_mw,92.4261
cpr,setup_slack_ns,0.00318
cpr,synth_cells,118784
cpr,timed_endpoints,79130
cpr,wire_length_um,722550
cpr_vt,bench_block64_cycles,1024
cpr_vt,bench_block64_interval,1025
cpr_vt,bench_tx8_latency,40
cpr_vt,cell_area_um2,18182.4
cpr_vt,core_area_um2,41969.6
cpr_vt,die_area_um2,42890.6
cpr_vt,excepted_endpoints,0
cpr_vt,exceptions,2
cpr_vt,hold_slack_ns,0.002692
cpr_vt,period_ns,0.943
cpr_vt,power_mw,91.6883
cpr_vt,setup_slack_ns,0.003301
cpr_vt,synth_cells,118784
cpr_vt,timed_endpoints,79130
cpr_vt,wire_length_um,722550

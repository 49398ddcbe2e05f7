name,figure,value
cpr,bench_block64_cycles,1024
cpr,bench_block64_interval,1025
cpr,bench_tx8_latency,40
cpr,cell_area_um2,18305.2
cpr,core_area_um2,42058.7
cpr,die_area_um2,42980.5
cpr,excepted_endpoints,0
cpr,exceptions,2
cpr,hold_slack_ns,-0.002314
cpr,period_ns,0.943
cpr,power_mw,90.0049
cpr,setup_slack_ns,-0.067606
cpr,synth_cells,116075
cpr,timed_endpoints,75662
cpr,wire_length_um,664859

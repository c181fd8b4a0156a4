name,figure,value
dbf,bench_bank_latency,4
dbf,bench_ctu_cycles,1024
dbf,bench_ctu_cycles_422,1024
dbf,bench_ctu_cycles_dense,1024
dbf,cell_area_um2,33599.4
dbf,core_area_um2,104991
dbf,die_area_um2,105711
dbf,die_aspect,1.6
dbf,excepted_endpoints,4
dbf,exceptions,6
dbf,hold_slack_ns,-0.006482
dbf,max_delays_ns,0.952
dbf,period_ns,0.952
dbf,power_mw,184.732
dbf,setup_slack_ns,-0.047155
dbf,synth_cells,189278
dbf,timed_endpoints,170936
dbf,wire_length_um,2.59048e+06

name,figure,value
dbf,bench_bank_latency,4
dbf,bench_ctu_cycles,1024
dbf,bench_ctu_cycles_422,1024
dbf,cell_area_um2,30096.6
dbf,core_area_um2,104991
dbf,die_area_um2,105711
dbf,excepted_endpoints,4
dbf,exceptions,6
dbf,hold_slack_ns,-0.061657
dbf,max_delays_ns,0.952
dbf,period_ns,0.952
dbf,power_mw,182.815
dbf,setup_slack_ns,-0.18234
dbf,synth_cells,162338
dbf,timed_endpoints,146858
dbf,wire_length_um,2.35049e+06

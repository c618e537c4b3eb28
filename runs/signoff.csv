name,figure,value
noc_row,bench_class0_throughput_pct,100
noc_row,bench_class1_throughput_pct,100
noc_row,bench_hop_latency_cycles,5
noc_row,bench_port_throughput_pct,100
noc_row,cell_area_um2,3690.85
noc_row,core_area_um2,144132
noc_row,die_area_um2,144722
noc_row,excepted_endpoints,8028
noc_row,exceptions,17
noc_row,hold_slack_ns,-0.001921
noc_row,max_delays_ns,16
noc_row,period_ns,1
noc_row,power_mw,587.415
noc_row,setup_slack_ns,0.009439
noc_row,synth_cells,17842
noc_row,timed_endpoints,36831
noc_row,wire_length_um,244295
noc_row_final,bench_class0_throughput_pct,100
noc_row_final,bench_class1_throughput_pct,100
noc_row_final,bench_hop_latency_cycles,5
noc_row_final,bench_port_throughput_pct,100
noc_row_final,cell_area_um2,3682.28
noc_row_final,core_area_um2,144132
noc_row_final,die_area_um2,144722
noc_row_final,excepted_endpoints,8028
noc_row_final,exceptions,17
noc_row_final,hold_slack_ns,0.003291
noc_row_final,max_delays_ns,16
noc_row_final,period_ns,1
noc_row_final,power_mw,594.286
noc_row_final,setup_slack_ns,0.034417
noc_row_final,synth_cells,17845
noc_row_final,timed_endpoints,36959
noc_row_final,wire_length_um,246433
router,bench_class0_throughput_pct,100
router,bench_class1_throughput_pct,100
router,bench_hop_latency_cycles,5
router,bench_port_throughput_pct,100
router,cell_area_um2,4199.58
router,core_area_um2,14821.4
router,die_area_um2,15352
router,excepted_endpoints,0
router,exceptions,3
router,hold_slack_ns,0.004156
router,period_ns,1
router,power_mw,72.1481
router,setup_slack_ns,0.106813
router,synth_cells,23050
router,timed_endpoints,25744
router,wire_length_um,289595
router_final,bench_class0_throughput_pct,100
router_final,bench_class1_throughput_pct,100
router_final,bench_hop_latency_cycles,5
router_final,bench_port_throughput_pct,100
router_final,cell_area_um2,4514.7
router_final,core_area_um2,14821.4
router_final,die_area_um2,15352
router_final,excepted_endpoints,0
router_final,exceptions,3
router_final,hold_slack_ns,0.000927
router_final,period_ns,1
router_final,power_mw,73.0265
router_final,setup_slack_ns,0.109472
router_final,synth_cells,24853
router_final,timed_endpoints,27294
router_final,wire_length_um,309240

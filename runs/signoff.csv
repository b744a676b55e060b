name,figure,value
ppmr_rx,bench_msymbols_per_s,4
ppmr_rx,cell_area_um2,222377
ppmr_rx,core_area_um2,4.67048e+06
ppmr_rx,die_area_um2,4.76835e+06
ppmr_rx,excepted_endpoints,7347
ppmr_rx,exceptions,30
ppmr_rx,hold_slack_ns,0.101792
ppmr_rx,max_delays_ns,45.833
ppmr_rx,period_ns,12.5
ppmr_rx,power_mw,116.869
ppmr_rx,setup_slack_ns,1.23936
ppmr_rx,synth_cells,14287
ppmr_rx,timed_endpoints,19659
ppmr_rx,wire_length_um,1.52891e+06
ppmr_rx_100mhz,bench_msymbols_per_s,5
ppmr_rx_100mhz,cell_area_um2,236598
ppmr_rx_100mhz,core_area_um2,4.67048e+06
ppmr_rx_100mhz,die_area_um2,4.76835e+06
ppmr_rx_100mhz,excepted_endpoints,7153
ppmr_rx_100mhz,exceptions,30
ppmr_rx_100mhz,hold_slack_ns,0.112318
ppmr_rx_100mhz,max_delays_ns,43.333
ppmr_rx_100mhz,period_ns,10
ppmr_rx_100mhz,power_mw,115.668
ppmr_rx_100mhz,setup_slack_ns,0.490046
ppmr_rx_100mhz,synth_cells,15434
ppmr_rx_100mhz,timed_endpoints,19380
ppmr_rx_100mhz,wire_length_um,1.56832e+06
ppmr_rx_eco1,bench_msymbols_per_s,4
ppmr_rx_eco1,cell_area_um2,222682
ppmr_rx_eco1,core_area_um2,4.67048e+06
ppmr_rx_eco1,die_area_um2,4.76835e+06
ppmr_rx_eco1,excepted_endpoints,7359
ppmr_rx_eco1,exceptions,30
ppmr_rx_eco1,hold_slack_ns,0.101822
ppmr_rx_eco1,max_delays_ns,45.833
ppmr_rx_eco1,period_ns,12.5
ppmr_rx_eco1,power_mw,116.885
ppmr_rx_eco1,setup_slack_ns,1.23689
ppmr_rx_eco1,synth_cells,14259
ppmr_rx_eco1,timed_endpoints,19688
ppmr_rx_eco1,wire_length_um,1.53338e+06
ppmr_rx_eco2,bench_msymbols_per_s,4
ppmr_rx_eco2,cell_area_um2,222714
ppmr_rx_eco2,core_area_um2,4.67048e+06
ppmr_rx_eco2,die_area_um2,4.76835e+06
ppmr_rx_eco2,excepted_endpoints,7359
ppmr_rx_eco2,exceptions,30
ppmr_rx_eco2,hold_slack_ns,0.101892
ppmr_rx_eco2,max_delays_ns,45.833
ppmr_rx_eco2,period_ns,12.5
ppmr_rx_eco2,power_mw,116.917
ppmr_rx_eco2,setup_slack_ns,1.23816
ppmr_rx_eco2,synth_cells,14259
ppmr_rx_eco2,timed_endpoints,19688
ppmr_rx_eco2,wire_length_um,1.53329e+06
ppmr_rx_eco3,bench_msymbols_per_s,4
ppmr_rx_eco3,cell_area_um2,222934
ppmr_rx_eco3,core_area_um2,4.67048e+06
ppmr_rx_eco3,die_area_um2,4.76835e+06
ppmr_rx_eco3,excepted_endpoints,7163
ppmr_rx_eco3,exceptions,30
ppmr_rx_eco3,hold_slack_ns,0.102843
ppmr_rx_eco3,max_delays_ns,45.833
ppmr_rx_eco3,period_ns,12.5
ppmr_rx_eco3,power_mw,93.2779
ppmr_rx_eco3,setup_slack_ns,1.23799
ppmr_rx_eco3,synth_cells,14217
ppmr_rx_eco3,timed_endpoints,19391
ppmr_rx_eco3,wire_length_um,1.54124e+06
ppmr_rx_eco4,bench_msymbols_per_s,4
ppmr_rx_eco4,cell_area_um2,222934
ppmr_rx_eco4,core_area_um2,4.67048e+06
ppmr_rx_eco4,die_area_um2,4.76835e+06
ppmr_rx_eco4,excepted_endpoints,7163
ppmr_rx_eco4,exceptions,30
ppmr_rx_eco4,hold_slack_ns,0.102843
ppmr_rx_eco4,max_delays_ns,45.833
ppmr_rx_eco4,period_ns,12.5
ppmr_rx_eco4,power_mw,93.2594
ppmr_rx_eco4,setup_slack_ns,1.23799
ppmr_rx_eco4,synth_cells,14217
ppmr_rx_eco4,timed_endpoints,19391
ppmr_rx_eco4,wire_length_um,1.54082e+06
ppmr_rx_r20_80mhz,bench_msymbols_per_s,4
ppmr_rx_r20_80mhz,cell_area_um2,236598
ppmr_rx_r20_80mhz,core_area_um2,4.67048e+06
ppmr_rx_r20_80mhz,die_area_um2,4.76835e+06
ppmr_rx_r20_80mhz,excepted_endpoints,7153
ppmr_rx_r20_80mhz,exceptions,30
ppmr_rx_r20_80mhz,hold_slack_ns,0.112318
ppmr_rx_r20_80mhz,max_delays_ns,45.833
ppmr_rx_r20_80mhz,period_ns,12.5
ppmr_rx_r20_80mhz,power_mw,93.3825
ppmr_rx_r20_80mhz,setup_slack_ns,2.99005
ppmr_rx_r20_80mhz,synth_cells,15434
ppmr_rx_r20_80mhz,timed_endpoints,19380
ppmr_rx_r20_80mhz,wire_length_um,1.56832e+06
ppmr_rx_r22_100mhz,bench_msymbols_per_s,5
ppmr_rx_r22_100mhz,cell_area_um2,236598
ppmr_rx_r22_100mhz,core_area_um2,4.67048e+06
ppmr_rx_r22_100mhz,die_area_um2,4.76835e+06
ppmr_rx_r22_100mhz,excepted_endpoints,7153
ppmr_rx_r22_100mhz,exceptions,30
ppmr_rx_r22_100mhz,hold_slack_ns,0.112318
ppmr_rx_r22_100mhz,max_delays_ns,43.333
ppmr_rx_r22_100mhz,period_ns,10
ppmr_rx_r22_100mhz,power_mw,115.668
ppmr_rx_r22_100mhz,setup_slack_ns,0.490046
ppmr_rx_r22_100mhz,synth_cells,15434
ppmr_rx_r22_100mhz,timed_endpoints,19380
ppmr_rx_r22_100mhz,wire_length_um,1.56832e+06
ppmr_rx_r22_80mhz,bench_msymbols_per_s,4
ppmr_rx_r22_80mhz,cell_area_um2,236598
ppmr_rx_r22_80mhz,core_area_um2,4.67048e+06
ppmr_rx_r22_80mhz,die_area_um2,4.76835e+06
ppmr_rx_r22_80mhz,excepted_endpoints,7153
ppmr_rx_r22_80mhz,exceptions,30
ppmr_rx_r22_80mhz,hold_slack_ns,0.112318
ppmr_rx_r22_80mhz,max_delays_ns,45.833
ppmr_rx_r22_80mhz,period_ns,12.5
ppmr_rx_r22_80mhz,power_mw,93.3825
ppmr_rx_r22_80mhz,setup_slack_ns,2.99005
ppmr_rx_r22_80mhz,synth_cells,15434
ppmr_rx_r22_80mhz,timed_endpoints,19380
ppmr_rx_r22_80mhz,wire_length_um,1.56832e+06
ppmr_rx_r23_100mhz,bench_msymbols_per_s,5
ppmr_rx_r23_100mhz,cell_area_um2,236911
ppmr_rx_r23_100mhz,core_area_um2,4.67048e+06
ppmr_rx_r23_100mhz,die_area_um2,4.76835e+06
ppmr_rx_r23_100mhz,excepted_endpoints,7153
ppmr_rx_r23_100mhz,exceptions,30
ppmr_rx_r23_100mhz,hold_slack_ns,0.113374
ppmr_rx_r23_100mhz,max_delays_ns,43.333
ppmr_rx_r23_100mhz,period_ns,10
ppmr_rx_r23_100mhz,power_mw,115.695
ppmr_rx_r23_100mhz,setup_slack_ns,0.489811
ppmr_rx_r23_100mhz,synth_cells,15434
ppmr_rx_r23_100mhz,timed_endpoints,19380
ppmr_rx_r23_100mhz,wire_length_um,1.56877e+06
ppmr_rx_r23_80mhz,bench_msymbols_per_s,4
ppmr_rx_r23_80mhz,cell_area_um2,236911
ppmr_rx_r23_80mhz,core_area_um2,4.67048e+06
ppmr_rx_r23_80mhz,die_area_um2,4.76835e+06
ppmr_rx_r23_80mhz,excepted_endpoints,7153
ppmr_rx_r23_80mhz,exceptions,30
ppmr_rx_r23_80mhz,hold_slack_ns,0.113374
ppmr_rx_r23_80mhz,max_delays_ns,45.833
ppmr_rx_r23_80mhz,period_ns,12.5
ppmr_rx_r23_80mhz,power_mw,93.4033
ppmr_rx_r23_80mhz,setup_slack_ns,2.98981
ppmr_rx_r23_80mhz,synth_cells,15434
ppmr_rx_r23_80mhz,timed_endpoints,19380
ppmr_rx_r23_80mhz,wire_length_um,1.56877e+06

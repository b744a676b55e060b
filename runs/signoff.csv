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

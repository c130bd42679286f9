name,figure,value
shp_slice,bench_batch_cycles,291
shp_slice,bench_slice_close_latency_cycles,83
shp_slice,cell_area_um2,5271.84
shp_slice,core_area_um2,19569.4
shp_slice,die_area_um2,19853.1
shp_slice,excepted_endpoints,4
shp_slice,exceptions,6
shp_slice,hold_slack_ns,0.007885
shp_slice,max_delays_ns,10.943
shp_slice,period_ns,0.943
shp_slice,power_mw,72.2175
shp_slice,setup_slack_ns,-0.016624
shp_slice,synth_cells,32158
shp_slice,timed_endpoints,19212
shp_slice,wire_length_um,245054
shp_top,bench_batch_cycles,291
shp_top,bench_ingress_latency_cycles,3
shp_top,bench_ring_latency_cycles,2
shp_top,bench_rows_per_cycle,5.278
shp_top,bench_stalled_rows_per_cycle,5.277
shp_top,cell_area_um2,7656.07
shp_top,core_area_um2,175841
shp_top,die_area_um2,176751
shp_top,excepted_endpoints,462
shp_top,exceptions,23
shp_top,hold_slack_ns,0.000907
shp_top,max_delays_ns,0.943
shp_top,period_ns,0.943
shp_top,power_mw,471.471
shp_top,setup_slack_ns,-0.005111
shp_top,synth_cells,31157
shp_top,timed_endpoints,41691
shp_top,wire_length_um,1.0438e+06

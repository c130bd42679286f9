name,figure,value
shp_slice,bench_batch_cycles,291
shp_slice,bench_slice_close_latency_cycles,83
shp_slice,cell_area_um2,5127.33
shp_slice,core_area_um2,19569.4
shp_slice,die_area_um2,19853.1
shp_slice,excepted_endpoints,0
shp_slice,exceptions,2
shp_slice,hold_slack_ns,-0.006745
shp_slice,period_ns,0.943
shp_slice,power_mw,68.6857
shp_slice,setup_slack_ns,-0.183263
shp_slice,synth_cells,31756
shp_slice,timed_endpoints,17044
shp_slice,wire_length_um,245495

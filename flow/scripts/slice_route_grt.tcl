source $::env(SLICE_GRT_SETUP)

# After the clock tree stage's 4,748 hold buffers, 6 edges stayed one track over on M3
# and M5 (capacity 17 to 22) at the mouth of the channel at x = 87 um, y = 61 um, with
# the layers at 42% and 20%. The stage's incremental routes end in an error on any
# overflow, so here M3 and M5 keep smaller reserves and the detailed router judges the
# mouth. The repair after the clock tree keeps the larger ones.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.15

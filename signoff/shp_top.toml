include = ["signoff/shp_top.limits.toml", "signoff/shp_top.ir.toml"]
design = "designs/shp_top.json"

[files]
synth = "build/shp_top/results/asap7/shp_top/base/1_2_yosys.v"
odb = "build/shp_top/results/asap7/shp_top/base/6_final.odb"
gds = "build/shp_top/results/asap7/shp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# views of the routed slice (make slice-views), one corner a session
[[macro]]
name = "shp_slice"
gds = "build/shp_slice/results/asap7/shp_slice/base/6_final.gds"
lef = "build/shp_slice/views/shp_slice.lef"
lib = { slow = "build/shp_slice/views/shp_slice_slow.lib", typical = "build/shp_slice/views/shp_slice_typical.lib", fast = "build/shp_slice/views/shp_slice_fast.lib" }

# scan chains are stitched on the placed top, ahead of the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location and joined through each row of slices on the placed top, after synthesis"

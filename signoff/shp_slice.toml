include = ["signoff/shp_slice.limits.toml", "signoff/shp_slice.ir.toml"]
design = "designs/shp_slice.json"

[files]
synth = "build/shp_slice/results/asap7/shp_slice/base/1_2_yosys.v"
odb = "build/shp_slice/results/asap7/shp_slice/base/6_final.odb"
gds = "build/shp_slice/results/asap7/shp_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shp_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# slice port budgets, derived in the integration notes (section Slice port budgets);
# the specific entries come before the catch-all
[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 14.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 14.0

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 32.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [-0.040, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 14.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.040, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 14.0

# scan chains are stitched on the placed database, ahead of the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched by location on the placed slice, after synthesis"

# rst_n presets the reset register at once and is released through its D one edge later,
# a single stage: the top releases rst_n from its column stages on clk, so the slice needs
# no synchronizer of its own
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_stage/u_flop"]
reason = "asynchronous preset of the reset register; the release comes from the top's column stages on clk and is timed through D, and an early release meets an edge at which D still takes the low rst_n"

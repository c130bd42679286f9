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

# power from the sustained traffic of the workload run; its first 600 ns hold the
# one-row latency check (egress at cycle 471) and the register write that starts the traffic
[power]
from_ns = 600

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

# APB to core register handshake: request and acknowledge are levels of a four-phase
# handshake, each through a two-stage synchronizer in the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_core_regs.acknowledge"]
reason = "four-phase handshake levels between apb_pclk and clk, each taken by a two-stage shp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_word", "u_apb.request_write", "u_apb.request_strb", "u_apb.request_wdata"]
reason = "request fields are held while the request is up and are read only in the access that the synchronized request starts; a new request starts only once the acknowledge of the last has fallen, and the APB reset clears the core's request synchronizer as it clears the request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_rdata", "u_core_regs.response_error"]
reason = "the response is written only in an access, which needs the acknowledge low, is held with the acknowledge, and is taken into prdata and pslverr only when the synchronized acknowledge finishes the transfer; a core reset leaves the acknowledge and the response as they are, and only the APB reset, which also stops the transfer, clears the acknowledge"

# resets are asserted asynchronously and released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.u_stage_0", "u_reset.u_core_sync.u_stage_1", "u_reset.u_egress_sync"]
reason = "core reset, released in clk by its synchronizers"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset.u_apb_sync.u_stage_0", "u_reset.u_apb_sync.u_stage_1",
      "u_reset.u_handshake_sync.u_stage_0", "u_reset.u_handshake_sync.u_stage_1"]
reason = "APB reset, released in apb_pclk by one synchronizer and, for the core side of the register handshake, in clk by another"

# Port 1 of the egress carries the lanes of slices 4 to 7, and with six slices its lanes 2
# and 3 have no slice behind them, so their data, keep and user bits are tied low.
[[allow]]
what = "constant_output"
names = ["m1_axis_tdata[256]", "m1_axis_tdata[257]", "m1_axis_tdata[258]",
  "m1_axis_tdata[259]", "m1_axis_tdata[260]", "m1_axis_tdata[261]",
  "m1_axis_tdata[262]", "m1_axis_tdata[263]", "m1_axis_tdata[264]",
  "m1_axis_tdata[265]", "m1_axis_tdata[266]", "m1_axis_tdata[267]",
  "m1_axis_tdata[268]", "m1_axis_tdata[269]", "m1_axis_tdata[270]",
  "m1_axis_tdata[271]", "m1_axis_tdata[272]", "m1_axis_tdata[273]",
  "m1_axis_tdata[274]", "m1_axis_tdata[275]", "m1_axis_tdata[276]",
  "m1_axis_tdata[277]", "m1_axis_tdata[278]", "m1_axis_tdata[279]",
  "m1_axis_tdata[280]", "m1_axis_tdata[281]", "m1_axis_tdata[282]",
  "m1_axis_tdata[283]", "m1_axis_tdata[284]", "m1_axis_tdata[285]",
  "m1_axis_tdata[286]", "m1_axis_tdata[287]", "m1_axis_tdata[288]",
  "m1_axis_tdata[289]", "m1_axis_tdata[290]", "m1_axis_tdata[291]",
  "m1_axis_tdata[292]", "m1_axis_tdata[293]", "m1_axis_tdata[294]",
  "m1_axis_tdata[295]", "m1_axis_tdata[296]", "m1_axis_tdata[297]",
  "m1_axis_tdata[298]", "m1_axis_tdata[299]", "m1_axis_tdata[300]",
  "m1_axis_tdata[301]", "m1_axis_tdata[302]", "m1_axis_tdata[303]",
  "m1_axis_tdata[304]", "m1_axis_tdata[305]", "m1_axis_tdata[306]",
  "m1_axis_tdata[307]", "m1_axis_tdata[308]", "m1_axis_tdata[309]",
  "m1_axis_tdata[310]", "m1_axis_tdata[311]", "m1_axis_tdata[312]",
  "m1_axis_tdata[313]", "m1_axis_tdata[314]", "m1_axis_tdata[315]",
  "m1_axis_tdata[316]", "m1_axis_tdata[317]", "m1_axis_tdata[318]",
  "m1_axis_tdata[319]", "m1_axis_tdata[320]", "m1_axis_tdata[321]",
  "m1_axis_tdata[322]", "m1_axis_tdata[323]", "m1_axis_tdata[324]",
  "m1_axis_tdata[325]", "m1_axis_tdata[326]", "m1_axis_tdata[327]",
  "m1_axis_tdata[328]", "m1_axis_tdata[329]", "m1_axis_tdata[330]",
  "m1_axis_tdata[331]", "m1_axis_tdata[332]", "m1_axis_tdata[333]",
  "m1_axis_tdata[334]", "m1_axis_tdata[335]", "m1_axis_tdata[336]",
  "m1_axis_tdata[337]", "m1_axis_tdata[338]", "m1_axis_tdata[339]",
  "m1_axis_tdata[340]", "m1_axis_tdata[341]", "m1_axis_tdata[342]",
  "m1_axis_tdata[343]", "m1_axis_tdata[344]", "m1_axis_tdata[345]",
  "m1_axis_tdata[346]", "m1_axis_tdata[347]", "m1_axis_tdata[348]",
  "m1_axis_tdata[349]", "m1_axis_tdata[350]", "m1_axis_tdata[351]",
  "m1_axis_tdata[352]", "m1_axis_tdata[353]", "m1_axis_tdata[354]",
  "m1_axis_tdata[355]", "m1_axis_tdata[356]", "m1_axis_tdata[357]",
  "m1_axis_tdata[358]", "m1_axis_tdata[359]", "m1_axis_tdata[360]",
  "m1_axis_tdata[361]", "m1_axis_tdata[362]", "m1_axis_tdata[363]",
  "m1_axis_tdata[364]", "m1_axis_tdata[365]", "m1_axis_tdata[366]",
  "m1_axis_tdata[367]", "m1_axis_tdata[368]", "m1_axis_tdata[369]",
  "m1_axis_tdata[370]", "m1_axis_tdata[371]", "m1_axis_tdata[372]",
  "m1_axis_tdata[373]", "m1_axis_tdata[374]", "m1_axis_tdata[375]",
  "m1_axis_tdata[376]", "m1_axis_tdata[377]", "m1_axis_tdata[378]",
  "m1_axis_tdata[379]", "m1_axis_tdata[380]", "m1_axis_tdata[381]",
  "m1_axis_tdata[382]", "m1_axis_tdata[383]", "m1_axis_tdata[384]",
  "m1_axis_tdata[385]", "m1_axis_tdata[386]", "m1_axis_tdata[387]",
  "m1_axis_tdata[388]", "m1_axis_tdata[389]", "m1_axis_tdata[390]",
  "m1_axis_tdata[391]", "m1_axis_tdata[392]", "m1_axis_tdata[393]",
  "m1_axis_tdata[394]", "m1_axis_tdata[395]", "m1_axis_tdata[396]",
  "m1_axis_tdata[397]", "m1_axis_tdata[398]", "m1_axis_tdata[399]",
  "m1_axis_tdata[400]", "m1_axis_tdata[401]", "m1_axis_tdata[402]",
  "m1_axis_tdata[403]", "m1_axis_tdata[404]", "m1_axis_tdata[405]",
  "m1_axis_tdata[406]", "m1_axis_tdata[407]", "m1_axis_tdata[408]",
  "m1_axis_tdata[409]", "m1_axis_tdata[410]", "m1_axis_tdata[411]",
  "m1_axis_tdata[412]", "m1_axis_tdata[413]", "m1_axis_tdata[414]",
  "m1_axis_tdata[415]", "m1_axis_tdata[416]", "m1_axis_tdata[417]",
  "m1_axis_tdata[418]", "m1_axis_tdata[419]", "m1_axis_tdata[420]",
  "m1_axis_tdata[421]", "m1_axis_tdata[422]", "m1_axis_tdata[423]",
  "m1_axis_tdata[424]", "m1_axis_tdata[425]", "m1_axis_tdata[426]",
  "m1_axis_tdata[427]", "m1_axis_tdata[428]", "m1_axis_tdata[429]",
  "m1_axis_tdata[430]", "m1_axis_tdata[431]", "m1_axis_tdata[432]",
  "m1_axis_tdata[433]", "m1_axis_tdata[434]", "m1_axis_tdata[435]",
  "m1_axis_tdata[436]", "m1_axis_tdata[437]", "m1_axis_tdata[438]",
  "m1_axis_tdata[439]", "m1_axis_tdata[440]", "m1_axis_tdata[441]",
  "m1_axis_tdata[442]", "m1_axis_tdata[443]", "m1_axis_tdata[444]",
  "m1_axis_tdata[445]", "m1_axis_tdata[446]", "m1_axis_tdata[447]",
  "m1_axis_tdata[448]", "m1_axis_tdata[449]", "m1_axis_tdata[450]",
  "m1_axis_tdata[451]", "m1_axis_tdata[452]", "m1_axis_tdata[453]",
  "m1_axis_tdata[454]", "m1_axis_tdata[455]", "m1_axis_tdata[456]",
  "m1_axis_tdata[457]", "m1_axis_tdata[458]", "m1_axis_tdata[459]",
  "m1_axis_tdata[460]", "m1_axis_tdata[461]", "m1_axis_tdata[462]",
  "m1_axis_tdata[463]", "m1_axis_tdata[464]", "m1_axis_tdata[465]",
  "m1_axis_tdata[466]", "m1_axis_tdata[467]", "m1_axis_tdata[468]",
  "m1_axis_tdata[469]", "m1_axis_tdata[470]", "m1_axis_tdata[471]",
  "m1_axis_tdata[472]", "m1_axis_tdata[473]", "m1_axis_tdata[474]",
  "m1_axis_tdata[475]", "m1_axis_tdata[476]", "m1_axis_tdata[477]",
  "m1_axis_tdata[478]", "m1_axis_tdata[479]", "m1_axis_tdata[480]",
  "m1_axis_tdata[481]", "m1_axis_tdata[482]", "m1_axis_tdata[483]",
  "m1_axis_tdata[484]", "m1_axis_tdata[485]", "m1_axis_tdata[486]",
  "m1_axis_tdata[487]", "m1_axis_tdata[488]", "m1_axis_tdata[489]",
  "m1_axis_tdata[490]", "m1_axis_tdata[491]", "m1_axis_tdata[492]",
  "m1_axis_tdata[493]", "m1_axis_tdata[494]", "m1_axis_tdata[495]",
  "m1_axis_tdata[496]", "m1_axis_tdata[497]", "m1_axis_tdata[498]",
  "m1_axis_tdata[499]", "m1_axis_tdata[500]", "m1_axis_tdata[501]",
  "m1_axis_tdata[502]", "m1_axis_tdata[503]", "m1_axis_tdata[504]",
  "m1_axis_tdata[505]", "m1_axis_tdata[506]", "m1_axis_tdata[507]",
  "m1_axis_tdata[508]", "m1_axis_tdata[509]", "m1_axis_tdata[510]",
  "m1_axis_tdata[511]", "m1_axis_tkeep[32]", "m1_axis_tkeep[33]", "m1_axis_tkeep[34]",
  "m1_axis_tkeep[35]", "m1_axis_tkeep[36]", "m1_axis_tkeep[37]", "m1_axis_tkeep[38]",
  "m1_axis_tkeep[39]", "m1_axis_tkeep[40]", "m1_axis_tkeep[41]", "m1_axis_tkeep[42]",
  "m1_axis_tkeep[43]", "m1_axis_tkeep[44]", "m1_axis_tkeep[45]", "m1_axis_tkeep[46]",
  "m1_axis_tkeep[47]", "m1_axis_tkeep[48]", "m1_axis_tkeep[49]", "m1_axis_tkeep[50]",
  "m1_axis_tkeep[51]", "m1_axis_tkeep[52]", "m1_axis_tkeep[53]", "m1_axis_tkeep[54]",
  "m1_axis_tkeep[55]", "m1_axis_tkeep[56]", "m1_axis_tkeep[57]", "m1_axis_tkeep[58]",
  "m1_axis_tkeep[59]", "m1_axis_tkeep[60]", "m1_axis_tkeep[61]", "m1_axis_tkeep[62]",
  "m1_axis_tkeep[63]", "m1_axis_tuser[20]", "m1_axis_tuser[21]", "m1_axis_tuser[22]",
  "m1_axis_tuser[23]", "m1_axis_tuser[24]", "m1_axis_tuser[25]", "m1_axis_tuser[26]",
  "m1_axis_tuser[27]", "m1_axis_tuser[28]", "m1_axis_tuser[29]", "m1_axis_tuser[30]",
  "m1_axis_tuser[31]", "m1_axis_tuser[32]", "m1_axis_tuser[33]", "m1_axis_tuser[34]",
  "m1_axis_tuser[35]", "m1_axis_tuser[36]", "m1_axis_tuser[37]", "m1_axis_tuser[38]",
  "m1_axis_tuser[39]"]
reason = "egress port 1 lanes 2 and 3 have no slice at six slices and are driven low"

# Each 128-bit row is kept or dropped whole, so only the first keep bit of each row is
# read, and APB addresses are word aligned.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "s0_axis_tkeep[1]", "s0_axis_tkeep[2]",
  "s0_axis_tkeep[3]", "s0_axis_tkeep[4]", "s0_axis_tkeep[5]", "s0_axis_tkeep[6]",
  "s0_axis_tkeep[7]", "s0_axis_tkeep[8]", "s0_axis_tkeep[9]", "s0_axis_tkeep[10]",
  "s0_axis_tkeep[11]", "s0_axis_tkeep[12]", "s0_axis_tkeep[13]", "s0_axis_tkeep[14]",
  "s0_axis_tkeep[15]", "s0_axis_tkeep[17]", "s0_axis_tkeep[18]", "s0_axis_tkeep[19]",
  "s0_axis_tkeep[20]", "s0_axis_tkeep[21]", "s0_axis_tkeep[22]", "s0_axis_tkeep[23]",
  "s0_axis_tkeep[24]", "s0_axis_tkeep[25]", "s0_axis_tkeep[26]", "s0_axis_tkeep[27]",
  "s0_axis_tkeep[28]", "s0_axis_tkeep[29]", "s0_axis_tkeep[30]", "s0_axis_tkeep[31]",
  "s0_axis_tkeep[33]", "s0_axis_tkeep[34]", "s0_axis_tkeep[35]", "s0_axis_tkeep[36]",
  "s0_axis_tkeep[37]", "s0_axis_tkeep[38]", "s0_axis_tkeep[39]", "s0_axis_tkeep[40]",
  "s0_axis_tkeep[41]", "s0_axis_tkeep[42]", "s0_axis_tkeep[43]", "s0_axis_tkeep[44]",
  "s0_axis_tkeep[45]", "s0_axis_tkeep[46]", "s0_axis_tkeep[47]", "s0_axis_tkeep[49]",
  "s0_axis_tkeep[50]", "s0_axis_tkeep[51]", "s0_axis_tkeep[52]", "s0_axis_tkeep[53]",
  "s0_axis_tkeep[54]", "s0_axis_tkeep[55]", "s0_axis_tkeep[56]", "s0_axis_tkeep[57]",
  "s0_axis_tkeep[58]", "s0_axis_tkeep[59]", "s0_axis_tkeep[60]", "s0_axis_tkeep[61]",
  "s0_axis_tkeep[62]", "s0_axis_tkeep[63]", "s1_axis_tkeep[1]", "s1_axis_tkeep[2]",
  "s1_axis_tkeep[3]", "s1_axis_tkeep[4]", "s1_axis_tkeep[5]", "s1_axis_tkeep[6]",
  "s1_axis_tkeep[7]", "s1_axis_tkeep[8]", "s1_axis_tkeep[9]", "s1_axis_tkeep[10]",
  "s1_axis_tkeep[11]", "s1_axis_tkeep[12]", "s1_axis_tkeep[13]", "s1_axis_tkeep[14]",
  "s1_axis_tkeep[15]", "s1_axis_tkeep[17]", "s1_axis_tkeep[18]", "s1_axis_tkeep[19]",
  "s1_axis_tkeep[20]", "s1_axis_tkeep[21]", "s1_axis_tkeep[22]", "s1_axis_tkeep[23]",
  "s1_axis_tkeep[24]", "s1_axis_tkeep[25]", "s1_axis_tkeep[26]", "s1_axis_tkeep[27]",
  "s1_axis_tkeep[28]", "s1_axis_tkeep[29]", "s1_axis_tkeep[30]", "s1_axis_tkeep[31]",
  "s1_axis_tkeep[33]", "s1_axis_tkeep[34]", "s1_axis_tkeep[35]", "s1_axis_tkeep[36]",
  "s1_axis_tkeep[37]", "s1_axis_tkeep[38]", "s1_axis_tkeep[39]", "s1_axis_tkeep[40]",
  "s1_axis_tkeep[41]", "s1_axis_tkeep[42]", "s1_axis_tkeep[43]", "s1_axis_tkeep[44]",
  "s1_axis_tkeep[45]", "s1_axis_tkeep[46]", "s1_axis_tkeep[47]", "s1_axis_tkeep[49]",
  "s1_axis_tkeep[50]", "s1_axis_tkeep[51]", "s1_axis_tkeep[52]", "s1_axis_tkeep[53]",
  "s1_axis_tkeep[54]", "s1_axis_tkeep[55]", "s1_axis_tkeep[56]", "s1_axis_tkeep[57]",
  "s1_axis_tkeep[58]", "s1_axis_tkeep[59]", "s1_axis_tkeep[60]", "s1_axis_tkeep[61]",
  "s1_axis_tkeep[62]", "s1_axis_tkeep[63]"]
reason = "tkeep is read once a row (bit 16i of each port), and paddr[1:0] is the byte offset of a word-aligned register"
